# Read the VCD code case and check the activity of each pin
#
# VCD_CASE names the VCD. The case's pins must take the activity that its value
# changes give them, whatever code each one has.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog tests/cases/vcd_codes.v
link_design vcd_case
create_clock -name clk -period 10 [get_ports clk]

read_vcd -scope vcd_case $::env(VCD_CASE)

# Transitions in the 100 ns of the case and the time high, from its value changes
set expected {
  u_and/A 10 0.50
  u_and/B 5 0.50
  u_and/X 6 0.30
}
set failed 0
foreach {name transitions duty} $expected {
  lassign [get_property [get_pins $name] activity] pin_density pin_duty origin
  set pin_transitions [expr {$pin_density * 100e-9}]
  if {$origin ne "vcd" || abs($pin_transitions - $transitions) > 1e-3 || abs($pin_duty - $duty) > 1e-3} {
    puts [format "VCD CASE %s: %s, %.2f transitions, duty %.2f, expected vcd, %d, %.2f" $name \
      $origin $pin_transitions $pin_duty $transitions $duty]
    incr failed
  }
}
if {$failed > 0} {
  puts "VCD CASE FAILED: $failed pins"
  exit 1
}
puts "VCD CASE PASSED"
