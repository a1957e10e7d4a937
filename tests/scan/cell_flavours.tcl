# ----------------------------------------------------------------------
# cell_flavours.tcl   LVT and SLVT cell models from the kit's RVT
# ----------------------------------------------------------------------

# The kit ships behavioural models of its RVT cells only. Each LVT and
# SLVT cell is written as a thin module around its RVT twin, which has
# the same function, so the originals are read in place and never copied.

set output [lindex $argv 0]
set models [lrange $argv 1 end]

set out [open $output w]
puts $out "// Generated from the kit's RVT cell models; not to be edited"
set count 0

foreach model $models {
  set handle [open $model]
  set text [read $handle]
  close $handle

  foreach block [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*)$} $block -> name ports body]} {
      continue
    }
    set ports [lmap port [split $ports ,] {string trim $port}]

    # Port directions from the declarations ahead of the function
    set declarations {}
    foreach {line direction names} [regexp -all -inline -line {^\s*(input|output|inout)\s+([^;]+);} $body] {
      lappend declarations "  $direction [string trim $names];"
    }

    set connections [join [lmap port $ports {format ".%s(%s)" $port $port}] ", "]
    foreach flavour {L SL} {
      puts $out "module ${name}_ASAP7_75t_$flavour ([join $ports {, }]);"
      puts $out [join $declarations \n]
      puts $out "  ${name}_ASAP7_75t_R base ($connections);"
      puts $out "endmodule"
      incr count
    }
  }
}

close $out
puts "cell_flavours: $count modules written to $output"
