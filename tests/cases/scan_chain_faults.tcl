# a database whose chain 5 has its 100th and 200th flops swapped and whose chain 9 has the scan input
# of its 50th flop left open; chain_flush.py must fail both chains and pass the other fourteen
read_db $::env(DB)
set block [ord::get_db_block]

set report [open $::env(CHAINS)]
while {[gets $report line] >= 0} {
  set chains([lindex $line 1]) [lrange $line 3 end]
}
close $report

proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set first [$block findInst [lindex $chains(5) 99]]
set second [$block findInst [lindex $chains(5) 199]]
set first_in [[$first findITerm SI] getNet]
set first_out [[$first findITerm QN] getNet]
move $first SI [[$second findITerm SI] getNet]
move $first QN [[$second findITerm QN] getNet]
move $second SI $first_in
move $second QN $first_out
puts "chain 5: swapped [$first getName] and [$second getName]"

set open [$block findInst [lindex $chains(9) 49]]
[$open findITerm SI] disconnect
puts "chain 9: scan input of [$open getName] left open"

write_db $::env(BAD_DB)
