# Whole-design or single-unit synthesis for the ECP5; run with yosys -c
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set sources [split [string trim [exec python3 [file dirname [info script]]/filelist.py]] "\n"]

# the shell netlist is built from the RTL that its placement was made from
# (flow/shell_eco.py), given as source=copy words
if {[info exists ::env(PLACED_SOURCES)]} {
  foreach word [split [string trim $::env(PLACED_SOURCES)]] {
    lassign [split $word =] source copy
    set index [lsearch -glob $sources "*/$source"]
    if {$index < 0} { error "PLACED_SOURCES: $source is not a source" }
    lset sources $index $copy
  }
}

# the shell has no variant parameter, and a unit run may add further top
# parameters as NAME=value words
set parameters {}
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  lappend parameters -G VARIANT=[expr {$::env(VARIANT) eq "B" ? 1 : 0}]
}
if {[info exists ::env(PARAMS)]} {
  foreach word [split [string trim $::env(PARAMS)]] { lappend parameters -G $word }
}

read_verilog -lib -specify +/ecp5/cells_bb.v
read_slang --top $top {*}$parameters -I rtl/core -I rtl/pkg {*}$sources

# the LVDS and Ethernet cells carry their own I/O buffers
synth_ecp5 -top $top

# A unit timed out of context has no pins, so its I/O cell registers and
# delays become fabric stand-ins.
if {[info exists ::env(OOC_IO)] && $::env(OOC_IO) eq "1"} {
  techmap -map flow/ooc_io.v t:ODDRX1F t:IDDRX1F t:DELAYF
}
write_json $out.json

tee -o $out.stat.txt stat
