# ============================================================================
# views_sdc_read.tcl : written SDC read back on its own
# ============================================================================
# Run in sta, with the block's netlist and the libraries of one corner and
# nothing else, as integration reads it.
foreach name {AIC_VIEWS_NETLIST AIC_VIEWS_SDC} {
  if {![file readable $::env($name)]} {
    error "views_sdc_read: $name $::env($name) is missing"
  }
}
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(AIC_VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)

# The file must stand alone: no other file, variable or reference pin.
set channel [open $::env(AIC_VIEWS_SDC)]
set text [read $channel]
close $channel
foreach {pattern what} {
  {(^|\n)\s*source\s}  "sources another file"
  {env\(}              "reads an environment variable"
  {\$[A-Za-z_:]}       "reads a Tcl variable"
  {-reference_pin}     "keeps a reference pin"
} {
  if {[regexp $pattern $text]} {
    error "views_sdc_read: [file tail $::env(AIC_VIEWS_SDC)] $what"
  }
}

# A warning while reading, such as an object not found, fails the check.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(AIC_VIEWS_SDC)} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  error "views_sdc_read: read_sdc failed: $message"
}
if {[regexp -line {^(Warning|Error).*$} $said line]} {
  error "views_sdc_read: [file tail $::env(AIC_VIEWS_SDC)]: $line"
}

# Every port but the clock carries a delay, minimum and maximum.
set delayed {}
foreach {line side port} [regexp -all -inline -line \
    {^set_(?:input|output)_delay \S+ .*-(min|max) .*\[get_ports \{([^\}]*)\}\]$} $text] {
  dict set delayed $port $side 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {![dict exists $delayed $name min] || ![dict exists $delayed $name max]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "views_sdc_read: [llength $missing] ports without a delay, such as [lrange $missing 0 4]"
}
puts "views_sdc_read: [file tail $::env(AIC_VIEWS_SDC)] read back, [dict size $delayed] ports with delays, setup WNS [format %.2f [worst_slack -max]] ps without parasitics"
