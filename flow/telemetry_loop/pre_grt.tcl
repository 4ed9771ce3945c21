# The top before global route, on placement parasitics of the built tree:
# - the scan-out port buffers and nets that the scan stitcher named after the port (scan_out[0]_buffer)
#   are renamed without brackets: sign-off's extraction wrote them as scan_out\[0\]_buffer and its timer
#   then found no parasitics on their four nets (run top-route-11);
# - an input port whose net reaches a cell other than a buffer or delay cell gets a buffer beside the port
#   (scan_in[1] had lost its buffer to the setup repair, run top-route-11);
# - the shift-mode removal check at the reset synchronizers is repaired again, as the placement stage's
#   reset_removal.tcl did on ideal clocks: the tree and the trunk's delays moved their clocks, and
#   sign-off read -117 ps in shift at SS (run top-route-11).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^scan_out\[([0-9]+)\]_buffer$} [$inst getName] -> bit]} {
    $inst rename scan_out_buffer_$bit
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [regexp {^scan_out\[([0-9]+)\]_port$} [$net getName]]} {
      $net rename scan_out_port_$bit
    }
    utl::info FLW 440 "scan_out\[$bit\]_buffer renamed scan_out_buffer_$bit"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_port_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  utl::info FLW 441 "[$bterm getName] met logic without a buffer: $name added"
}
global_connect
detailed_placement

# the shift-mode removal check at the reset synchronizers, on the shift budget (minimum 0 from each
# clock's mean arrival); the functional constraints have no hold check on these paths
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_SDC)
set reset_ports [get_ports {rst_n preset_n}]
set reset_clear [get_pins {u_main_reset.stage*/RESETN u_apb_reset.stage*/RESETN}]
unset_path_exceptions -hold -from $reset_ports -to $reset_clear
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports preset_n]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
# the flow constraints as they stand, for the route and its repair
source $::env(FLOW_SDC)
