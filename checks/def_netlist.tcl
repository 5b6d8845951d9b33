#------------------------------------------------------------------------------
# def_netlist.tcl -- Verilog netlist of a placed or routed DEF
#------------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_NETLIST BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "def_netlist: environment variable $name is not set" }
}
if {![file readable $::env(CHECK_DEF)]} { error "def_netlist: cannot read $::env(CHECK_DEF)" }

source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
