# Crossing FIFO read side during a write reset

The crossing FIFO must show no data on its read side while its write side is in reset, even
without a write clock (*Correlator specification*, Resets). tb/cdc's `write_stopped_*` cases
failed on 3cc6520: with the write clock stopped and the write reset asserted, the read side went
on handing out the words it held (113 of them in `write_stopped_256`). The read side now watches
the write reset through a two-flop synchronizer of its own. Three forms were tried.

| Form | Proofs (formal/cdc_fifo, 8 tasks) | tb/cdc | Reset cases |
|---|---|---|---|
| the read state leaves R_ACTIVE and waits in R_ACK while the write reset is seen | 6 of 8 at first; 8 of 8 once the read state entered R_REQUEST instead | 6 of 6 | 7 fail (see below) |
| only the rise of the seen reset sends the read state to R_REQUEST | 4 of 8: data shown at the third read edge of a second write reset that the read clock never saw end | 6 of 6 | 6 of 7 (listed miss only) |
| the read state is left alone and the read side's valid is masked while the write reset is seen, for one cycle more, or the write request is seen (3fef8a0) | 8 of 8 in 210 s | 6 of 6 | 6 of 7 (listed miss only) |

In the release run of 1f5109a, which had the first form, `make regression` passed 39 cases and
failed 7: reset_link, reset_core, reset_sdram_core, reset_core_epoch and reset_core_eager, besides
the listed misses floor_margin and reset_core_unplugged. Each failure was the reset monitor's
first-cycle rule:

    [  2431.633 us] first cycle after the link 1 reset: frame FIFO 1 has no access presented
    [  2431.633 us] ERROR reset: no access presented at any crossing in the first cycle after the link 1 reset

A link reset lasts at least 32 link cycles, so the handshake used to end inside it and the core
side was active, with its read presented, in the link's first cycle. In the first form the read
state waited in R_ACK until the reset was seen to end, two core cycles after that first cycle, and
the frame store, which is cleared while the read side is not active, refused the read. The second
form was refuted by the proof of the new assertion (no read valid from the third read edge of a
write reset): a write reset that ends and asserts again between two read edges gives no rise. The
third form keeps the handshake that the proofs already covered and only hides the data. The mask
holds one cycle after the reset is seen to end, because the write side raises its request at the
edge at which its reset ends, and the two synchronizers can resolve a cycle apart.

The assertion fails on the RTL of 3cc6520 (control task, step 28). The other seven reset cases
were run on 3fef8a0 with `tb/top/run.sh` in seven streams: all pass except reset_core_unplugged,
which fails as before on its two reset monitor errors.

## The reset's wire to the other side

In 3fef8a0 each side sampled the other side's reset directly. The routed seed 4 of the full-size
run of ed722f5 (the same RTL, router2 weight 1.15) put two crossings over their bounds:

    full: seed 4: crossing posedge $glbnet$core_clk -> posedge $glbnet$sdram_clock: 13.94 ns, bound 6.67 ns, OVER
    full: seed 4: crossing posedge $glbnet$fifo_clk$TRELLIS_IO_IN -> posedge $glbnet$sdram_clock: 10.77 ns, bound 10.00 ns, OVER

Both start at a domain reset register (`board_config[0].bus.rst`, which carries every core reset
copy, and `bridge_reset.copy_stages`) and end at the first flop of `write_reset_sync` of the record
crossing and `read_reset_sync` of the stream crossing. Those registers drive their whole domains,
so their wires span the device. A copy flop per FIFO side, set by the reset, was tried first, but
synthesis merged the copies of equal resets into 11 flops for 20 sides, keep or not. In de83694
the other side's reset sets a hold pair on each side asynchronously, which releases at the second
edge of that side's clock and is read through the two-flop synchronizer, so no data path leaves
a reset register for another clock. The proofs pass 8 of 8 (461 s, the registered data task
being the longest), tb/cdc 6 of 6, `make sync-check` 307 first flops, and short and the nine
reset cases as before (reset_core_unplugged its listed miss).
