# ==========================================================================
# cycle_a_registers.tcl: start and end registers of cycle A
# ==========================================================================

# Cycle A starts at the lanes' request registers, the core's copy of the
# own slot and the counter banks, passes the bank arbiters, and ends at the
# core's read registers. Synthesis may merge the extractor's copy of a bank
# read with the core's register and keep the extractor's name.
set ::cycle_a_start_patterns {{g_lane\[*\].u_lane.rq_*} {u_core.g_bank\[*\].u_bank.*} {u_core.own_slot*}}
set ::cycle_a_end_patterns   {u_core.bank_* u_core.eval_* u_core.ex_rd_count* u_extractor.check_count*}

# Names keep the netlist's escapes (g_lane\[0\]), so they are matched
# without them
proc cycle_a_registers {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}
