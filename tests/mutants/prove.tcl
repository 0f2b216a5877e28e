lassign $argv unit patch work

set sources {
  mbist          {rtl/sync_bit.sv rtl/clock_gate.sv rtl/mbist_collar.sv rtl/mbist.sv}
  position_unit  {rtl/clock_gate.sv rtl/latch_array.sv rtl/position_unit.sv}
  offset_tracker {rtl/clock_gate.sv rtl/latch_array.sv rtl/offset_tracker.sv}
}
set miter [dict get {mbist mbist_miter position_unit position_miter offset_tracker tracker_miter} $unit]

# MUTANT COPY
# patch refuses to write through the build link, so the copy goes by stdout.
file mkdir $work
set channel [open $work/${unit}_mutant.sv w]
puts -nonewline $channel [exec patch -s -o - rtl/$unit.sv $patch]
close $channel

# MITER
# The gated clocks and the latch words are kept as they are written, so the
# model takes every edge of every clock as an event (clk2fflogic). Every
# register starts at zero in both copies, as after rst_n.
yosys read_slang --ignore-assertions --top $miter tests/mutants/gate_cell.sv \
  {*}[dict get $sources $unit] $work/${unit}_mutant.sv tests/mutants/$miter.sv
yosys hierarchy -top $miter
yosys proc
yosys flatten
yosys memory_map
yosys opt -fast -nosdff -nodffe
yosys clk2fflogic
yosys techmap
yosys setundef -undriven -init -zero
yosys opt -fast -nosdff -nodffe
yosys dfflegalize -cell {$_DFF_P_} 01
yosys aigmap
yosys opt_clean
yosys write_aiger -zinit -map $work/miter.map $work/miter.aig

# PROOF
# Signal correspondence merges what the two copies share before the
# property-directed search.
set result [exec yosys-abc -c "read_aiger $work/miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T 900; write_cex -n $work/cex.txt"]
set channel [open $work/proof.log w]
puts $channel $result
close $channel
puts $result
if {![string match "*Property proved*" $result]} {
  error "FAIL equivalence: $unit against $patch not proved"
}
puts "PASS equivalence: $unit against $patch"
