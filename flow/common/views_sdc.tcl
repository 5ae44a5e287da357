define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
set name [[ord::get_db_block] getName]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# the functional constraints as sign-off reads them, on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)/${name}_func.sdc
set_propagated_clock [all_clocks]

# Port delays count from the register whose clock arrives nearest the mean at
# both corners. The clock arrival does not depend on the mode, so the pin found
# here serves the shift constraints too.
proc reference {clock} {
  set words {}
  foreach word [at_mean_arrival $clock] {
    if {[string match _*_p_Pin $word]} {
      set word "\[get_pins {[get_full_name $word]}\]"
    }
    lappend words $word
  }
  return [join $words]
}

# A comment that explains the project's flow or sign-off is dropped with the
# code it explains, and a bare label above it is kept.
proc comment_kept {block} {
  set text [join $block " "]
  if {![regexp -nocase {\m(flow|sign-off|signoff)\M} $text]} {
    return $block
  }
  set label [lindex $block 0]
  if {[llength [lindex $block 1]] && [llength [split [string trim $label "# "]]] <= 5 && ![string match *. $label]} {
    return [list $label]
  }
  return {}
}

foreach mode {func shift} {
  set source [open $::env(VIEWS_CONSTRAINTS)/${name}_$mode.sdc]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source

  set resolved {}
  set held {}
  set comment {}
  set unwrap 0
  foreach line [concat $lines [list ""]] {
    if {[string match "#*" $line]} {
      lappend comment $line
      continue
    }
    lappend held {*}[comment_kept $comment]
    set comment {}

    if {[regexp {^source\s+\S*/sdc\.tcl$} $line]} {
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> variable clock]} {
      dict set resolved $variable [reference $clock]
      continue
    }
    if {[regexp {^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$} $line]} {
      set unwrap 1
      continue
    }
    if {$unwrap && $line eq "\}"} {
      set unwrap 0
      continue
    }
    if {$unwrap} {
      set line [regsub {^  } $line ""]
    }
    dict for {variable words} $resolved {
      set line [string map [list "{*}\$$variable" $words] $line]
    }
    if {[string match {*$*} [regsub -all {\{[^\}]*\}} $line ""]]} {
      error "${name}_$mode.sdc keeps a variable after resolution: $line"
    }
    lappend held $line
  }
  if {$unwrap} {
    error "${name}_$mode.sdc: the SIGNOFF_MODE block does not close"
  }

  lappend held "" "# clock trees are built" "set_propagated_clock \[all_clocks\]"
  set text [regsub -all {\n{3,}} [join $held "\n"] "\n\n"]
  set target [open $::env(VIEWS_DIR)/${name}_$mode.sdc w]
  puts $target [string trim $text "\n"]
  close $target
}
