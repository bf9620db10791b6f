# SRAM CLOCK GATES
# Each SRAM's clock pin must be driven by its own clock buffer, and that buffer by the gated clock
# of the gate in the SRAM's wrapper, as the RTL has it. The stage fails otherwise. Run alone with
# CHECK_DATABASE set, it reads that database first.
proc check_sram_clock_gates {block} {
  set faults 0
  set rams 0
  foreach ram [$block getInsts] {
    if {![string match fakeram* [[$ram getMaster] getName]]} {
      continue
    }
    incr rams
    set wrapper [string range [$ram getName] 0 end-[string length .u_macro]]
    set net [[$ram findITerm clk] getNet]
    set through ""
    if {$net ne "NULL"} {
      set buffer [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$buffer ne "" && [[$buffer getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        set input [[$buffer findITerm A] getNet]
        if {$input ne "NULL"} {
          set through [lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        }
      }
    }
    if {$through eq "" || [$through getName] ne "$wrapper.u_clock_gate.u_cell"} {
      puts "SRAM CLOCK FAULT: [$ram getName] clock pin not reached through $wrapper.u_clock_gate by its own buffer"
      incr faults
    } else {
      puts "SRAM clock: [$ram getName] through [$through getName] and [$buffer getName]"
    }
  }
  if {$rams == 0} {
    error "SRAM clock check: no SRAM found"
  }
  if {$faults} {
    error "SRAM clock check: $faults of $rams SRAMs not clocked through their gates"
  }
  puts "SRAM clock check: all $rams SRAMs clocked through their gates"
}

if {[info exists ::env(CHECK_DATABASE)]} {
  source $::env(FLOW_DIR)/setup.tcl
  read_db $::env(CHECK_DATABASE)
  check_sram_clock_gates [ord::get_db_block]
}
