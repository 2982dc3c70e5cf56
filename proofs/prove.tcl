# SOURCES
set proofs [file dirname [file normalize [info script]]]
set rtl [file join [file dirname $proofs] rtl]
set limit {clm_pkg.sv clm_reset_catch.sv clm_reset_sync.sv clm_clock_gate.sv clm_sram.sv clm_limit.sv}
set ramp {clm_pkg.sv clm_update_const_pkg.sv clm_reset_catch.sv clm_reset_sync.sv clm_clock_gate.sv sram_cut.sv clm_ramp.sv
  clm_update_product.sv clm_update_round.sv clm_update.sv}
set fit {clm_pkg.sv clm_update_const_pkg.sv clm_reset_catch.sv clm_reset_sync.sv clm_clock_gate.sv sram_cut.sv clm_edge_lane.sv
  clm_edge.sv clm_ramp.sv clm_moment.sv clm_update_product.sv clm_update_round.sv clm_update.sv}
set round {clm_pkg.sv clm_update_round.sv}

# MUTANTS
# Scope, its sources and the change that turns the flattened scope into the mutant. The
# registers carry the names that read_slang and flatten give them. The rounding mutant is
# proved in two parts: the stage alone differs only at scale 31, and the block never
# reaches that scale. The entries after the first five are wrong on purpose, and each
# must come out different.
set mutants [dict create \
  capture_read_pending_1 [list limit_scope $limit {flop_output u_limit.u_capture1.read_pending_q 1}] \
  limit_last_q2_unreset [list limit_scope $limit {connect -port $driver$u_limit.last_q2 ALOAD 1'1}] \
  ramp_start_mid_unreset [list ramp_scope $ramp {connect -port $driver$u_ramp.start_mid_q ALOAD 1'1}] \
  round_shift_bit31_0 [list round_scope $round {shift_bit 31 0}] \
  round_scale_31_unreachable [list fit_scope $fit {shift_bit_never 31}] \
  capture_read_pending_0 [list limit_scope $limit {flop_output u_limit.u_capture1.read_pending_q 0}] \
  limit_last_q2_set [list limit_scope $limit {connect -port $driver$u_limit.last_q2 AD 1'1}] \
  ramp_start_mid_set [list ramp_scope $ramp {connect -port $driver$u_ramp.start_mid_q AD 1'1}] \
  round_shift_bit31_0_any_scale [list clm_update_round $round {shift_bit 31 0}] \
  round_scale_26_unreachable [list fit_scope $fit {shift_bit_never 26}] \
]

# Output of a one-bit register held at a constant.
proc flop_output {register value} {
  yosys mutate -mode const$value -module mutant -cell \$driver\$$register -port Q -portbit 0
}

# Output bit of the one shift in the rounding stage held at a constant.
proc shift_bit {bit value} {
  yosys select -set shift t:\$shl a:src=*clm_update_round.sv:27.* %i
  yosys select -assert-count 1 @shift
  yosys rename -enumerate -pattern proof_shift_% @shift
  yosys mutate -mode const$value -module mutant -cell proof_shift_0 -port Y -portbit $bit
}

# The one output of the scope becomes bit BIT of the rounding stage's shift, which is set
# only at that scale. The proof then shows that it never rises.
proc shift_bit_never {bit} {
  global folder
  yosys select -set shift t:\$shl a:src=*clm_update_round.sv:27.* %i
  yosys select -assert-count 1 @shift
  set shifted [selected $folder @shift %co1:+\[Y\] w:* %i]
  if {[llength $shifted] != 1} {
    error "the rounding shift does not drive one wire"
  }
  yosys delete -output
  yosys add -output scale_reached 1
  yosys connect -set scale_reached "[lindex $shifted 0]\[$bit\]"
}

# Names that a selection lists, without the module.
proc selected {folder args} {
  set file [file join $folder selection.txt]
  yosys tee -q -o $file select -list {*}$args
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  close $channel
  return $names
}

set name $::env(MUTANT)
set folder $::env(PROOF_FOLDER)
lassign [dict get $mutants $name] top files change

# READ
yosys read_verilog -sv [file join $proofs models.v]
set sources {}
foreach file $files {
  if {[file exists [file join $proofs $file]]} {
    lappend sources [file join $proofs $file]
  } else {
    lappend sources [file join $rtl $file]
  }
}
if {[file exists [file join $proofs $top.sv]]} {
  lappend sources [file join $proofs $top.sv]
}
yosys read_slang --top $top --single-unit {*}$sources
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys cd $top

# CLOCK GATES
# A register behind a gate loads at an edge where the gate's enable was high, so it becomes
# a register with that enable on the gate's own clock. Every scope holds scan_en at 0. The
# enable and clock ports of each clm_clock_gate are kept through the cleaning, because the
# nets that they join may be wider.
set gates [selected $folder t:sg13g2_slgcp_1]
foreach gate $gates {
  set instance [string range $gate 0 end-7]
  yosys setattr -set keep 1 w:$instance.enable w:$instance.clk
}
yosys opt_clean
foreach gate $gates {
  set instance [string range $gate 0 end-7]
  set enable $instance.enable
  set clock $instance.clk
  yosys select -assert-count 2 w:$enable w:$clock
  foreach type {dff adff aldff} {
    foreach register [selected $folder $gate %co1:+\[GCLK\] %co1:+\[CLK\] t:\$$type %i] {
      yosys chtype -set \$${type}e $register
      yosys setparam -set EN_POLARITY 1'1 $register
      yosys connect -port $register EN $enable
      yosys connect -port $register CLK $clock
    }
  }
  if {[llength [selected $folder $gate %co1:+\[GCLK\] %co1 $gate %d t:* %i]] != 0} {
    error "clock gate $gate still drives a cell"
  }
}
yosys delete t:sg13g2_slgcp_1

# The addressed SRAM word, or a cut wrapper's read data, becomes an input that both designs
# share, and the pins that count become outputs.
yosys expose -evert t:*proof_sram_pins* t:*proof_sram_request*
yosys cd ..

# MUTANT
# A property entry keeps one design, whose single output must never rise.
if {[lindex $change 0] eq "shift_bit_never"} {
  yosys cd $top
  {*}$change
  yosys cd ..
  yosys rename $top miter
} else {
  yosys rename $top gold
  yosys copy gold mutant
  yosys cd mutant
  if {[lindex $change 0] eq "connect"} {
    yosys $change
  } else {
    {*}$change
  }
  yosys cd ..
}

# MITER
# The scope has one clock, and an asynchronous clear acts for the whole cycle in which it
# is low, so a reset input that falls between two edges is seen as at the next edge.
yosys async2sync
yosys opt_clean

# Both designs start from zeros, as after a power-up that the first reset follows.
if {[lindex $change 0] ne "shift_bit_never"} {
  yosys miter -equiv -flatten gold mutant miter
}
yosys hierarchy -top miter
yosys setundef -zero -init
yosys setundef -undriven -anyseq
yosys opt -fast
yosys techmap
yosys opt -fast

# An index past the end of a vector reads as x, taken as 0 in both designs.
yosys setundef -zero
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit [file join $folder miter.aig]
