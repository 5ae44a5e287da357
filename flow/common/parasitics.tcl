# The platform's rules hold one model, the nominal one. Each corner's file
# scales its capacitance, resistance as extracted, so that it matches the
# parasitics that sign-off times.
define_process_corner -ext_model_index 0 nominal

proc write_corner_spefs {rules scale work prefix} {
  extract_parasitics -ext_model_file $rules
  set nominal $work/[file tail $prefix]_nominal.spef
  write_spef $nominal

  foreach {corner factor} $scale {
    set source [open $nominal]
    set target [open ${prefix}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
        set scaled 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "$nominal has no *C_UNIT line"
    }
  }
  file delete $nominal
}
