read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first lockup latch taken out and its input wired straight to what it
# fed.
set latch [$block findInst scan_lockup_0]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $latch} continue
    $iterm disconnect
    $iterm connect $input
}
odb::dbInst_destroy $latch
puts "lockup latch scan_lockup_0 removed"
write_db $::env(CASE_OUTPUT)
