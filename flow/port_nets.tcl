# PORT NETS
# Every port but the clock has a buffer or inverter of its own from global
# placement on, and a constant output its tie cell. The net between port and
# cell is held whole through every later repair, so that no load moves onto
# a port (repair once left a clock gate on dm_valid).
set block [ord::get_db_block]
set held 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $cells]} continue
  if {[llength $cells] != 1 || ![regexp {^sg13g2_(buf|inv|tie)} [lindex $cells 0]]} {
    lappend unbuffered "[$bterm getName] ([join $cells {, }])"
    continue
  }
  $net setDoNotTouch 1
  incr held
}
puts "Port nets: $held held whole."
if {[llength $unbuffered]} {
  utl::error FLW 955 "[llength $unbuffered] ports have no buffer of their own: [join [lrange $unbuffered 0 9] {; }]"
}
