# The candidate is the placed netlist without the physical-only cells and without the scan
# outputs, which the reference leaves out.
read_db $::env(EQ_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Spare cells that no revision has joined (every input but the clock and scan pins still on
# the group's tie net) have no partner in the RTL and are left out, a spare flop's chain
# joined around it. A spare register that a
# revision joined takes the name of the RTL register that it holds: EQ_RENAMES lists pairs of
# instance and register name, the register's output net taking the register name.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set joined 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match *_low [$net getName]] &&
        [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
      set joined 1
    }
  }
  if {!$joined} {
    # A spare flop leaves its scan chain joined around it.
    set scan_in [$inst findITerm SCD]
    set scan_out [$inst findITerm Q]
    if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
      foreach reader [[$scan_out getNet] getITerms] {
        if {[$reader getInst] ne $inst} {
          $reader disconnect
          $reader connect [$scan_in getNet]
        }
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
if {[info exists ::env(EQ_RENAMES)]} {
  foreach {name register} $::env(EQ_RENAMES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eqcheck netlist: no instance $name"
    }
    [[$inst findITerm Q] getNet] rename $register
    $inst rename "$register\$_DFF_P_"
  }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(EQ_NETLIST)
