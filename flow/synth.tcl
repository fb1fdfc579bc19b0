yosys -import

set top $::env(TOP)
set out $::env(SYNTH_DIR)

foreach file $::env(RTL) {
    read_verilog {*}$::env(VERILOG_DEFINES) $file
}

set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth_ecp5 -top $top {*}$options -json $out/$top.json
tee -q -o $out/stat.txt stat -top $top
