# Polaris-DAS metal-only revision, step 1: netlist patch on the spares

set stage_input ../eco/6_final
source flow/setup.tcl
set block [ord::get_db_block]

# Spares and their new connections
# The presetn synchronizer in clk takes presetn from its port buffer through
# a spare buffer of its own, because the base's hold buffer on that net has
# no drive to spare for 600 um of wire. Where a weak gate drives a net to
# the next cluster, the cluster's buf_4 or buf_2 drives it.
# Each row names a spare, the register name it takes (- to keep its own) and
# its pins with their nets. A pin left out keeps its tie. A net called
# TIE_HI or TIE_LO is the cluster's own tie output. Nets that do not exist yet
# are created: these are the new signals, named after the RTL where it has a
# name. The decode taps the base's own address match (_00757_ is word bits
# 5:0 equal to 12, net2178 bits 9:6 equal to 0, net2064 is the inverted
# access phase), which the equivalence check proves with the rest.
set patch {
  spare_c15_buf4_1 - {A port_logic_165 X alert_presetn}
  spare_c04_dff_1 {u_reset_apb_clk.stage1$_DFF_PN0_} {CLK clknet_leaf_107_clk D TIE_HI RESET_B alert_presetn Q u_reset_apb_clk.stage1}
  spare_c04_dff_2 {u_reset_apb_clk.stage2$_DFF_PN0_} {CLK clknet_leaf_107_clk D u_reset_apb_clk.stage1 RESET_B alert_presetn Q u_reset_apb_clk.stage2}
  spare_c04_mux2_1 - {A0 u_reset_apb_clk.stage2 A1 alert_presetn S net3464 X rst_apb_clk_n}
  spare_c13_buf4_1 - {A u_phase_stream.drop_event X alert_drop_event_1}
  spare_c33_buf4_1 - {A alert_drop_event_1 X alert_drop_event_2}
  spare_c32_xor2_1 - {A u_alert_sync.toggle B alert_drop_event_2 X alert_toggle_next}
  spare_c32_dff_1 {u_alert_sync.toggle$_DFFE_PP0P_} {CLK clknet_leaf_271_clk D alert_toggle_next RESET_B rst_apb_clk_n Q u_alert_sync.toggle}
  spare_c27_dff_1 {u_alert_sync.u_sync_toggle.stage1$_DFF_PP0_} {CLK clknet_leaf_25_pclk D u_alert_sync.toggle RESET_B net2068 Q u_alert_sync.u_sync_toggle.stage1}
  spare_c27_dff_2 {u_alert_sync.u_sync_toggle.q$_DFF_PP0_} {CLK clknet_leaf_25_pclk D u_alert_sync.u_sync_toggle.stage1 RESET_B net2068 Q u_alert_sync.u_sync_toggle.q}
  spare_c03_dff_1 {u_alert_sync.toggle_seen$_DFF_PP0_} {CLK clknet_leaf_41_pclk D u_alert_sync.u_sync_toggle.q RESET_B net2068 Q u_alert_sync.toggle_seen}
  spare_c03_xnor2_1 - {A u_alert_sync.u_sync_toggle.q B u_alert_sync.toggle_seen Y alert_no_drop}
  spare_c03_buf4_1 - {A alert_no_drop X alert_no_drop_1}
  spare_c03_a21oi_1 - {A1 _00757_ A2 net2178 Y alert_hit_n}
  spare_c03_nor2_1 - {A alert_hit_n B net2064 Y alert_access_hit}
  spare_c03_mux2_1 - {A0 u_apb_regs.alert_dropped A1 u_apb_regs.pwdata_q\[0\] S u_apb_regs.pwrite_q X alert_data}
  spare_c03_nand2_1 - {A alert_access_hit B alert_data Y alert_taken_n}
  spare_c03_xor2_1 - {A u_apb_regs.pwrite_q B TIE_HI X alert_read}
  spare_c03_o21ai_1 - {A1 alert_taken_n A2 alert_read B1 u_apb_regs.alert_dropped Y alert_hold_n}
  spare_c03_buf2_1 - {A alert_hold_n X alert_hold_n_1}
  spare_c27_nand2_1 - {A alert_no_drop_1 B alert_hold_n_1 Y alert_dropped_next}
  spare_c03_dff_2 {u_apb_regs.alert_dropped$_DFFE_PP0P_} {CLK clknet_leaf_41_pclk D alert_dropped_next RESET_B net2068 Q u_apb_regs.alert_dropped}
  spare_c27_nor2_1 - {A alert_taken_n B u_apb_regs.pwrite_q Y alert_read_hit}
  spare_c27_mux2_1 - {A0 _00958_ A1 TIE_HI S alert_read_hit X alert_prdata_next}
  spare_c27_inv_1 - {A net2491 Y alert_pslverr_old_n}
  spare_c27_a21oi_1 - {A1 _00757_ A2 net2178 B1 alert_pslverr_old_n Y alert_pslverr_next}
}

# Register pins that move to the new logic
set rewired {
  {u_apb_regs.apb_prdata\[0\]$_DFFE_PP_} D alert_prdata_next
  {u_apb_regs.apb_pslverr$_DFF_PP0_} D alert_pslverr_next
}

# Check the taps
# Each existing net must be there with the driver that the patch expects,
# so that a different start stops here and not in the equivalence.
set taps {
  u_phase_stream.drop_event {u_phase_stream.drop_event$_DFF_PP0_ Q}
  port_logic_165 {port_buffer_165 X}
  net3464 {load_slew3464 X}
  net2068 {rebuffer2068 X}
  _00757_ {_18342_ Y}
  net2178 {rebuffer2178 Y}
  net2064 {rebuffer2064 Y}
  _00958_ {_18543_ Y}
  net2491 {rebuffer2491 X}
  u_apb_regs.pwrite_q {u_apb_regs.pwrite_q$_DFF_P_ Q}
  u_apb_regs.pwdata_q\[0\] {u_apb_regs.pwdata_q\[0\]$_DFF_P_ Q}
  clknet_leaf_107_clk {clkbuf_leaf_107_clk Y}
  clknet_leaf_271_clk {clkbuf_leaf_271_clk Y}
  clknet_leaf_25_pclk {clkbuf_leaf_25_pclk Y}
  clknet_leaf_41_pclk {clkbuf_leaf_41_pclk Y}
}
foreach {name driver} $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: tap $name is not in the start"
  }
  set found 0
  foreach iterm [$net getITerms] {
    set inst_name [string map {\\ ""} [[$iterm getInst] getName]]
    if {$inst_name eq [string map {\\ ""} [lindex $driver 0]] && [[$iterm getMTerm] getName] eq [lindex $driver 1] && [$iterm isOutputSignal]} {
      set found 1
    }
  }
  if {!$found} {
    error "metal: tap $name is not driven by $driver"
  }
}

# Record each net's pins before the patch
# Cells go by their database id, since the used flops take new names.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# List the spares of the start
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    lappend spares $inst
  }
}

# Free the used spares and their ties
# The spares and their tie nets are dont_touch, which the database also
# enforces on a connection change.
proc cluster_of {spare} {
  return [lindex [split $spare _] 1]
}
proc tie_net {cluster pin} {
  set block [ord::get_db_block]
  set tie [$block findInst spare_${cluster}_tie]
  set iterm [$tie findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block spare_${cluster}_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}
set used {}
foreach {spare register pins} $patch {
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "metal: spare $spare is not in the start"
  }
  if {$spare in $used} {
    error "metal: spare $spare is used twice"
  }
  lappend used $spare
  $inst setDoNotTouch 0
  [$block findInst spare_[cluster_of $spare]_tie] setDoNotTouch 0
  set lo [tie_net [cluster_of $spare] LO]
  $lo setDoNotTouch 0
}

# Connect a pin, lifting dont_touch on the net for the change
# The clock nets and the ties are dont_touch from the tree stage and the
# spare insertion. They get it back once the patch is in.
set held {}
proc attach {iterm net} {
  global held
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  $iterm disconnect
  $iterm connect $net
}

# Connect the spares
set created {}
foreach {spare register pins} $patch {
  set inst [$block findInst $spare]
  set master [[$inst getMaster] getName]
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: $master has no pin $pin"
    }
    if {$name in {TIE_HI TIE_LO}} {
      set net [tie_net [cluster_of $spare] [string range $name 4 end]]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend created $name
      }
    }
    attach $iterm $net
  }
  if {$register ne "-"} {
    $inst rename $register
  }
  $inst setDoNotTouch 1
  puts "metal: $spare ($master) [expr {$register eq "-" ? "" : "as $register "}]on [dict size $pins] pins"
}

# Move the register pins
foreach {name pin net_name} $rewired {
  set inst [$block findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  attach [$inst findITerm $pin] [$block findNet $net_name]
  $inst setDoNotTouch $touch
  puts "metal: $name/$pin now on $net_name"
}

# Check every new net
# A new net needs exactly one driver and at least one load.
foreach name $created {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "metal: new net $name has $drivers drivers and $loads loads"
  }
}

# List the changed nets and cut their wires
# Every net whose pins changed is routed anew in step 2, and no other.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach spare $used {
  [$block findInst spare_[cluster_of $spare]_tie] setDoNotTouch 1
  set lo [tie_net [cluster_of $spare] LO]
  $lo setDoNotTouch 1
}
foreach net $held {
  $net setDoNotTouch 1
}
# Write which spares the patch used and which are left
set dbu [$block getDbUnitsPerMicron]
set rows {}
set used_count 0
foreach inst $spares {
  set name [$inst getName]
  set spare $name
  set status left
  foreach {row register pins} $patch {
    if {($register ne "-" && $name eq $register) || ($register eq "-" && $name eq $row)} {
      set spare $row
      set status used
    }
  }
  lassign [$inst getLocation] x y
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend output [[$iterm getNet] getName]
    }
  }
  if {[string match *_tie $name]} {
    set status tie
  }
  if {$status eq "used"} {
    incr used_count
  }
  lappend rows [join [list $spare [[$inst getMaster] getName] [cluster_of $spare] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] $status $name [join $output " "]] ","]
}
set handle [open $build/spares_used.csv w]
puts $handle "spare,master,cluster,x_um,y_um,status,instance,output_net"
puts $handle [join [lsort $rows] "\n"]
close $handle
if {$used_count != [llength $used]} {
  error "metal: the spare list counts $used_count used spares, the patch [llength $used]"
}

set handle [open $build/changed_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
puts "metal: [llength $used] spares used, [llength $created] new nets, [llength $changed] nets to route"

# Save the patched layout
write_db $build/1_patch.odb
write_def $build/1_patch.def
