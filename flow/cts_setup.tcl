# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, and M5
# is taken as typical of it, which keeps the builder from buffering for wires it will not get.
set_wire_rc -clock -layer M5

if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source flow/clock_trunk.tcl
}
