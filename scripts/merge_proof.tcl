set reference tests/cases/merge_proof
set rtl [expr {[info exists ::env(MERGE_RTL)] ? $::env(MERGE_RTL) : "rtl"}]
set work [expr {[info exists ::env(MERGE_WORK)] ? $::env(MERGE_WORK) : "build/checks/merge_proof"}]
set max_steps 4
file mkdir $work

# gated registers and their gates
set gated {
  u_north.slot0_q u_north.u_slot0_gate
  u_north.slot1_q u_north.u_slot1_gate
  u_south.slot0_q u_south.u_slot0_gate
  u_south.slot1_q u_south.u_slot1_gate
  out_data u_head_gate
  spare_q u_spare_gate
}

# each gated register becomes one on clk that loads while its gate is open, because sat steps
# every register in every step whatever drives its clock
proc load_design {name files} {
  global gated work
  yosys read_slang --top result_merge -D SYNTHESIS --ignore-assertions {*}$files
  yosys hierarchy -check -top result_merge
  yosys proc
  yosys flatten
  yosys setattr -set keep 1 w:*
  yosys opt_clean

  foreach {register gate} $gated {
    yosys select -set flops w:$register %ci1:+\$dff\[Q\] t:\$dff %i
    yosys select -assert-min 1 @flops
    yosys chtype -set \$dffe @flops
    yosys setparam -set EN_POLARITY 1 @flops
    foreach flop [select_list @flops $work/$name.cells] {
      yosys connect -port $flop EN $gate.load_enable
      yosys connect -port $flop CLK clk
    }
  }
  yosys opt_clean

  # no register may be left on a gated clock
  yosys select -assert-none t:\$dff t:\$dffe %u w:clk %co1:+\[CLK\] %d

  yosys rename result_merge $name
  yosys hierarchy -top $name
  yosys design -stash $name
}

proc select_list {selection path} {
  yosys select -write $path $selection
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  close $handle
  return $names
}

load_design gold [list $reference/clock_gate.sv $reference/merge_row.sv $reference/result_merge.sv]
load_design gate [list $reference/clock_gate.sv $rtl/merge_row.sv $rtl/result_merge.sv]

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs gold gate miter
yosys hierarchy -top miter

# registers that both versions hold
set shared {
  last_south_q room_q head_valid_q spare_valid_q spare_q out_data
  delivered delivered_drop delivered_steps
}
foreach row {u_north u_south} {
  foreach register {grant_q grant_old_q last_q count_q write_slot_q read_slot_q slot0_q slot1_q grant_copy_q} {
    lappend shared $row.$register
  }
}
set equal {}
foreach register $shared {
  lappend equal -prove gold.$register gate.$register
}

# registers of the new version against what they copy in the old one
foreach row {north south} {
  lappend equal -prove gate.${row}_pop_q gold.${row}_pop
  lappend equal -prove gate.u_$row.grant_pop_q gold.${row}_pop
  lappend equal -prove gate.u_$row.grant_count_q gold.u_$row.count_q
  lappend equal -prove gate.u_$row.write_count_q gold.u_$row.write
}

# the zero state is the reset state of every control register. an induction that has not closed
# by the last step fails, as does any property that a step breaks.
yosys sat -tempinduct -prove trigger 0 {*}$equal -set-init-zero -maxsteps $max_steps -verify -show-ports miter
