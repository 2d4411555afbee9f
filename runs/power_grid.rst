Power grid
==========

The block grid has met1 rails on every row and met4 straps, VDD and VSS
27.2 um apart, repeating every 54.4 um, 1.6 um wide. The met4 straps are the
block's supply pins. The chip's met5 straps run west to east above the block
at a 150 um pitch, so the block is fed only where they cross its met4
straps. The floorplan writes those crossings to
``build/polaris_das/feed_points.toml`` in the form of the sign-off
configuration's ``[power]`` sources (406 VDD and 414 VSS points with the
TAPS = 80 netlist, at y = 75 um + n x 150 um from the die origin), for the
drop analysis to use.

Strap pitch
-----------

The drop limit is 3% of 1.8 V, 54 mV on each rail. The estimate below takes
97 mW for the standard cells (the report at ff_n40C_1v95 with 10% input
activity, before the clock tree) over the 3.23 mm2 outside the macros, which
is 17 nA/um2, and 6 mW for each SRAM. Sheet resistances are 0.125 ohm/sq on
met1 and 0.047 ohm/sq on met3 and met4.

.. list-table::
   :header-rows: 1

   * - Segment
     - Model
     - Drop
   * - met1 rail between two straps of its net
     - 46 nA/um, 0.26 ohm/um, fed at both ends 54.4 um apart
     - 0.004 mV
   * - met4 strap between two met5 crossings
     - 0.9 uA/um, 0.029 ohm/um, fed at both ends 150 um apart
     - 0.08 mV
   * - met4 strap ending at a macro halo
     - as above, fed from one end over 150 um
     - 0.3 mV
   * - met4 strap into an SRAM bar
     - one ninth of 3.3 mA over 150 um
     - 1.6 mV
   * - met3 bar of D2 or D3 (one VDD column)
     - 3.3 mA gathered along 470 um, 0.016 ohm/um
     - 12.3 mV
   * - met3 bar of a 2 KB SRAM (two columns)
     - 1.7 mA to each end over 340 um
     - 4.4 mV

The worst path, into D2 or D3, adds up to about 14 mV, or 0.8% of the
supply. The cells' own drop is far below that, so the pitch is set by the
met4 tracks that the straps take (6%) and by how many straps cross each
SRAM bar (about nine per 1 KB macro), not by the cells. A pitch of
108.8 um would halve the number of straps that feed each bar and double
their share of the drop.

Not checked
-----------

No drop analysis has been run yet. The figures above rest on a power
estimate without a workload, and the macro rings are treated as ideal
beyond the columns that the hooks reach.
