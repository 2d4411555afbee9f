# Polaris-DAS pin order, ECO revision
#
# Die coordinates in um. Each line is one group of pins, spread evenly from
# "from" to "to" along its edge, each pin at the middle of its slot and on the
# nearest track of its layer. The order runs west to east on the north and
# south edges and south to north on the west and east edges. name[a:b] stands
# for bits a to b in that order. A line that starts with a space continues the
# pins of the line above.

# edge  layer  from     to       pins

# ADC bus, entering the middle band between D2 and D3
west    met3   788.08   988.08   adc_valid adc_pulse
                                 adc_sig_i[0:9] adc_sig_q[0:9] adc_ref_i[0:9] adc_ref_q[0:9]

# Phase stream, leaving beside U4
east    met3   768.08   1008.08  phase_ready phase_valid phase_last
                                 phase_channel[0:11] phase_data[0:31]

# APB and scan, in the gap between D2 and U2
south   met2   505.82   703.34   pclk presetn apb_psel apb_penable apb_pwrite
                                 apb_paddr[0:11] apb_pwdata[0:31] apb_prdata[0:31] apb_pready apb_pslverr
                                 scan_en test_mode scan_in[0:7] scan_out[0:7]

# Clock and reset, just west of the through-bus entry
south   met2   1401.44  1411.44  rst_n clk

# Through-bus entry, at the corridor
south   met2   1411.44  1591.44  thru_in_valid thru_in_data[0:127]

# Through-bus exit, in the east third above the free stretch east of U1
north   met2   2320.00  2960.00  thru_out_valid thru_out_data[0:127]
