# Kit and database loading

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACROS) {
  read_lef $flow_dir/lef/$macro.lef
}

# Read the slow corner alone, or the slow and fast corners where a stage sets corners first
if {[info exists ::corners]} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::env(LIB_[string toupper $corner])
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $flow_dir/lib/$macro.lib
    }
  }
} else {
  read_liberty $::env(LIB_SLOW)
  foreach macro $::env(MACROS) {
    read_liberty $flow_dir/lib/$macro.lib
  }
}

# Open the previous stage
proc open_stage {name} {
  read_db $::flow_dir/$name.odb
  set_dont_use $::env(DONT_USE)
}

# Save this stage
proc save_stage {name} {
  write_db $::flow_dir/$name.odb
}

# Take out the links of rebuffer chains, each a rebuffer cell whose only load is the next one
# Setup repair can string dozens of buf_1 rebuffers in a row on one net, which then lies on the worst path (run 32).
proc remove_rebuffer_chains {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [[$term getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend links [$inst getName]
    }
  }
  puts "rebuffer chains: [llength $links] links removed"
  if {[llength $links]} {
    remove_buffers {*}[get_cells $links]
  }
}
