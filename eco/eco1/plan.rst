ECO 1: accumulator writes wait for the data pass
================================================

Revision 0x0E7A0101 changes one outcome of the interface. In revision
0x0E7A0100 an APB write to the accumulator memory is served in any cycle that
the data pass leaves free on port 0. The pass reads a subcarrier's word and
writes the new sum back five cycles later, so a write that lands between the
two is overwritten and lost. Software therefore cannot change accumulator
words during a measurement. Outside a measurement the pass does not touch the
memory, and a measurement's first symbol writes every word without reading
it, so no clearing is needed ahead of one.

In revision 0x0E7A0101 such a write waits instead. Nothing else changes: the
channel memory, reads of either memory, the dump and every register keep the
outcomes of revision 0x0E7A0100, and ``ID`` reads 0x0E7A0101.

Change
------

The back end grants an APB request to the accumulator memory (``acc_apb``)
only where the port is free. In the new revision a write request is also held
while the data pass runs: from the first cycle of the back end's data state
(data cycle 0) through the accumulator's done pulse in data cycle 947. The
pass's last write-back is requested in cycle 946. A read is granted in the free
cycles as before, and the estimate pass holds no accumulator access.

A held write keeps ``apb_pready`` low through the existing memory crossing. It
is granted in cycle 948, or 949 when a dump read takes cycle 948, and then
completes three core cycles later as any memory access does.

On a measurement's last symbol the back end enters its record state in cycle
948 and the dump reads word 0 in cycle 949 at the earliest. A held write
therefore always lands before the dump reads its word, and the dump carries the
written value. A write that reaches the core after the pass is served in the
dump's free cycles, so its order against the dump's read of its word is free.
Holding writes until the dump has read them would tie the wait to
``res_ready``, which the APB bound must never depend on.

Every symbol has a data pass, reference-only and excluded symbols too, and a
symbol outside a measurement writes no accumulator word. The hold applies to
every data pass all the same: the bound that software must allow for is the
same either way, and one rule needs no knowledge of the measurement state.

Longest wait
------------

A write whose request reaches the core in data cycle 0 waits 949 core cycles at
most. Counted at the APB port from the setup phase, such a transfer completes
within 633 ``pclk`` cycles (12.66 us), against 9 for a free access: 626 for
the hold and the crossings, one more behind a dump read and two more after
another memory access, with each of the four synchronizer crossings of such a
write resolving a cycle late. The
wait never depends on ``res_ready``. A burst of writes is held at most once per
data pass, and every access on the APB port waits behind a held write.

Resets
------

A write held when ``rst_n`` falls gets ``apb_pslverr``, as any memory access in
flight then does, and has no effect unless the pass ended within the reset's
first three ``clk`` edges. A write held when ``presetn`` falls is kept by the
core and still takes effect at the end of the pass. A memory access issued
after the APB side leaves reset is sent at once and waits in the crossing for
the held write, up to the same bound, while register accesses complete
normally.

What the patch touches
----------------------

* rtl/evm_backend.v: the grant of APB accesses to the accumulator memory.
* rtl/evm_apb_regs.v: the identity word.
* The bench: accumulator writes during the data pass, checked afterwards and
  in the dump, with the edge cases that the wait creates.
* The back-end unit bench, whose APB agent bounds each access's wait: an
  accumulator write that meets a data pass may now wait 956 cycles.

The released RTL, constraints and flow stay as they are. The patches live in
eco/eco1/ and are applied by make to a copy in the build folder.
