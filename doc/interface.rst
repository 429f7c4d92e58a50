=========================
Ogallala-EVM interface
=========================

This is what chip integration and the testbench see of ``ogallala_evm``: its
ports, its registers and result words, and the outcome wherever two requests
can meet on one address or resource. The numbers of the measurement itself are
in the block plan (Ogallala-EVM block plan, Signal processing).

Ports
=====

=====================  =====  =====  ==========================================================
port                   dir    clock  use
=====================  =====  =====  ==========================================================
``clk``                in     -      core clock, 76.8 MHz
``rst_n``              in     -      core reset, active low, asynchronous to ``clk``
``smp_i[15:0]``        in     clk    sample I, two's complement
``smp_q[15:0]``        in     clk    sample Q, two's complement
``smp_valid``          in     clk    sample present; high at most once in any five cycles
``smp_frame``          in     clk    with ``smp_valid``: first sample of a 10 ms frame
``res_data[63:0]``     out    clk    result word
``res_valid``          out    clk    ``res_data`` holds a word
``res_ready``          in     clk    the capture-memory controller takes the word
``pclk``               in     -      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in     -      APB reset, active low
``apb_paddr[13:0]``    in     pclk   byte address; bits 1:0 are ignored
``apb_psel``           in     pclk   APB3 select
``apb_penable``        in     pclk   APB3 enable (access phase), not read by the slave
``apb_pwrite``         in     pclk   write when high
``apb_pwdata[31:0]``   in     pclk   write data
``apb_prdata[31:0]``   out    pclk   read data, registered
``apb_pready``         out    pclk   access complete, registered
``apb_pslverr``        out    pclk   with ``apb_pready``: the access failed and had no effect
``scan_en``            in     -      scan shift enable; 0 in functional mode
``test_mode``          in     -      test mode; 0 in functional mode
``scan_in[7:0]``       in     -      scan chain inputs
``scan_out[7:0]``      out    -      scan chain outputs (0 until the chains are stitched)
=====================  =====  =====  ==========================================================

A word moves on ``res_data`` at a rising edge of ``clk`` where ``res_valid``
and ``res_ready`` are both high. ``res_valid`` stays high and ``res_data``
stays unchanged until the word moves. Every output is driven from a register.

The APB slave follows APB3: setup phase with ``apb_psel``, access phase with
``apb_penable``, completed in the cycle where ``apb_pready`` is high. The
slave decides every access in its setup phase, so it never reads
``apb_penable``. Register accesses complete in the first access cycle. Memory
accesses hold ``apb_pready`` low until the core answers.

Registers
=========

Configuration registers are read-write in the ``pclk`` domain. The core takes
an applied configuration a few cycles after the ``APPLY`` write, through the
crossing; software sees it taken when ``STATUS.pending`` clears. They reach the
core only through ``APPLY``: a write of ``APPLY.apply`` copies them all into a
shadow, which stays frozen with ``STATUS.pending`` set until the core has taken
it. Writes to configuration registers while pending change only the registers,
never the shadow. Front-end fields take effect where the next symbol begins on
the grid, which is before the gap that a positive timing correction leaves,
and back-end fields travel with each symbol from there. The sample where the
symbol begins is still turned with the old NCO phase, then the phase
accumulator adds the new step, so the samples of the gap already use it. Bits
outside a register's fields read 0 and ignore writes (``NCO_STEP`` reads bits
31:28 as 0).

============  =================  =======  ==========  ==========================================================================
offset        name               access   reset       fields
============  =================  =======  ==========  ==========================================================================
0x000         ``ID``             R        see below   block identity and revision
0x004         ``CTRL``           RW       0           [0] run, [1] nr_mode, [2] track
0x008         ``NCO_STEP``       RW       0           [27:0] signed phase step per sample
0x00C         ``WINDOW``         RW       8           [4:0] advance d, 0 to 16 (larger values read and act as 16)
0x010         ``FRAME``          RW       0           [17:0] samples from ``smp_frame`` to the first CP start
0x014         ``REF``            RW       0x5503      [1:0] comb spacing code (1, 2, 3, 6), [15:8] start m0, [24:16] cell_id
0x018         ``RB_MASK``        RW       0x1FFFFFF   [24:0] allocated resource blocks
0x01C         ``MEAS_LEN``       RW       1           [9:0] symbols per measurement, 1 to 1023 (0 acts as 1)
0x020         ``APPLY``          W        -           [0] apply, [1] start: apply and arm a measurement
0x024         ``STATUS``         R        -           see below
0x028         ``DROPPED``        R        0           [15:0] records dropped at a full FIFO since the core reset (saturating)
0x02C         ``SYMBOLS``        R        0           [15:0] symbols given a record since the grid started
0x040-0x074   ``SYMTAB[0:13]``   RW       0           [1:0] type, [3:2] modulation, [6:4] comb offset v
0x1000        channel memory     RW       -           words 0 to 511 at 0x1000 + 4 word
0x2000        accumulator mem    RW       -           words 0 to 511 at 0x2000 + 4 word
============  =================  =======  ==========  ==========================================================================

``ID`` reads the revision, 0x0E7A0600 (Revisions, below).

Each reset port must stay low for at least three cycles of its clock, with the
clock running: the synchronizer samples the assertion too, so a shorter pulse
may be missed.

``STATUS`` fields: [0] pending, [1] core in reset, [2] estimate valid, [3]
measurement armed, [4] measurement running, [5] dump running, [6] grid running,
[7] symbol overrun seen. Bits 2 to 7 come from the core through the status
crossing and are a few ``pclk`` cycles old. They can lag ``STATUS.pending``: a
read right after pending clears may not yet show a measurement armed by that
``APPLY``.

The three measurement bits follow one measurement from its start to its dump:

===  ===========  ==========================================  ===================================================
bit  name         rises                                       falls
===  ===========  ==========================================  ===================================================
3    armed        when the core takes ``APPLY.start``         at the capture start of the measurement's first
                                                              symbol
4    running      at the capture start of the measurement's   when the record of its last symbol is made, or when
                  first symbol                                the measurement is dropped
5    dump         at the end of the capture of the            when its last dump word enters the result FIFO
                  measurement's last symbol
===  ===========  ==========================================  ===================================================

Armed falls in the core cycle where running rises, and dump rises before
running falls, so at least one of bits 3 to 5 is set from the take of the start
until the last dump word. Software can therefore wait for all three to clear.
A measurement is dropped, with no dump, when the grid stops while symbols of it
are still to come, or when its last symbol is lost to a symbol overrun.

A write to ``APPLY`` while pending, or while the core is in reset, completes
with ``apb_pslverr`` and no effect, even with neither bit set. Otherwise a
write with neither bit set does nothing. A read of ``APPLY`` returns 0. Writes
to ``ID``, ``STATUS``, ``DROPPED`` and ``SYMBOLS`` are ignored without error.
Accesses to undefined offsets (0x3000 to 0x3FFF among them) read 0, ignore
writes and complete without error. A memory access to a word above 511 is an
access to word ``word mod 512``. ``MEAS_LEN`` reads back as written, and 0
reaches the core as 1.

The estimate (``STATUS`` bit 2 and header bit 16) becomes valid with the
passes of a reference symbol that matches (the plan, CP correlation), and the
passes of one that does not match leave it invalid. A reference symbol that
restarts it (the plan, Channel estimate) clears it when its CP results are in,
before its passes. A core reset makes it invalid, and so does a grid start,
with the passes of the grid's first symbol. Records of a new
grid's symbols before its first reference symbol therefore show it invalid.

``SYMBOLS`` counts records that entered the FIFO and wraps at 16 bits.
``DROPPED`` saturates, and a grid start leaves it as it is. While the core is
in reset, ``STATUS`` bits 2 to 7, ``DROPPED`` and ``SYMBOLS`` read 0; for a few
``pclk`` cycles after the release they can still show the values from before
the reset. A ``presetn`` clears the APB side's copy of them, so they also read
0 after ``presetn`` rises until the core's next status snapshot has crossed.
That takes 9 ``pclk`` cycles from the rise, and at most 12 when synchronizers
resolve late, so a read whose setup phase lies in that time may return 0.

Result words
============

Every word carries its type in bits 63:60, so the stream can be parsed from any
word boundary that follows a header or a dump word.

=========  ==================================================================================
type       layout
=========  ==================================================================================
1 header   [47:32] symbol number, [31:27] slot, [26:24] symbol, [23:22] modulation,
           [21:20] type, [19] in measurement, [18] first of measurement, [17] last of measurement,
           [16] estimate valid after this symbol's passes, [9:0] index in the measurement
2 field    [59:56] field number 1 to 6, data below
3 dump     [40:32] subcarrier, [31:0] accumulated error power
=========  ==================================================================================

A record is a header followed by six fields, in order:

=====  ===============================================================
field  data
=====  ===============================================================
1      [47:32] timing error tau, [31:16] frequency error, [15:0] common phase error (signed)
2      [51:48] exponent E, [47:0] error power ERR
3      [47:0] reference power REF
4      [47:0] carrier power PC
5      [47:0] lower adjacent power PL
6      [47:0] upper adjacent power PU
=====  ===============================================================

Unused bits are 0. ERR and REF are undefined in a record whose header has
bit 16 at 0. The dump of a measurement is 300 dump words, subcarriers 0
to 299 in order, after the record of its last symbol. A record that is ready
while the dump waits for FIFO space goes ahead of the remaining dump words, so
records and dump words can interleave at record boundaries. Records stay in
order and whole, and so do dump words.

Where requests meet
===================

=========================================  ==================================================================
case                                       outcome
=========================================  ==================================================================
record and dump word at the FIFO           The result FIFO holds 16 words. A record enters whole when 7
                                           words are free, else it is dropped whole and counted in
                                           ``DROPPED``. A dump word enters only while 8 words are free, so
                                           the dump never causes a record to be lost.
APB channel access and the estimate pass   The access waits for the end of the pass, then takes effect.
                                           Accumulator accesses never wait for the estimate pass.
APB write and the pilot or data pass on    The order is free: the pass reads the old or the new word.
the channel memory
APB write and the data pass on the         The write waits with
accumulator memory                         ``apb_pready`` low from the pass's first cycle through the
                                           accumulator's done pulse, then takes effect in the next free
                                           cycle, so the word holds the written value after the pass.
                                           See Accumulator write wait.
APB read and a pass                        Returns the word before or after the pass's write. A read after
                                           a write that waited returns the written value.
APB access and the dump                    Served in the dump's free slots; the dump only reads. A write
                                           that waited through a measurement's last
                                           data pass lands before the dump reads its word, so the dump
                                           carries the written value. A later write lands before or after
                                           the dump's read of its word (the order is free).
capture write and CP read of a location    The read sees the old word: it always comes first.
FFT reads and writes                       A stage reads a location before writing it, and starts only after
                                           the previous stage's last write.
apply and the start of a symbol            An apply taken by the core before a symbol begins on the grid
                                           applies to that symbol's front-end and back-end fields, else to
                                           the next. A symbol begins before the gap that a positive timing
                                           correction leaves.
start and a running dump                   The measurement begins at the first reference symbol that starts
                                           after the dump has ended.
``rst_n`` alone                            The core stops: ``res_valid`` falls within six ``clk`` edges (the
                                           reset passes a synchronizer), ``smp_valid`` is ignored, the
                                           FIFO and the grid clear, the estimate becomes invalid. APB register
                                           accesses go on; memory accesses and ``APPLY`` return
                                           ``apb_pslverr``. A memory access in flight when ``rst_n`` falls
                                           returns ``apb_pslverr`` and may have taken effect. An ``APPLY``
                                           taken just as the core enters reset completes without error but is
                                           dropped: pending clears and the core never sees it. After the
                                           release the core takes the last applied configuration again only
                                           on the next ``APPLY``.
``presetn`` alone                          The APB registers return to their reset values; the core keeps
                                           measuring with the configuration it holds. ``STATUS`` bits 2 to
                                           7, ``DROPPED`` and ``SYMBOLS`` read 0 until the core's next status
                                           snapshot arrives (Registers). A shadow not yet taken by the core
                                           is taken whole or not at all. A memory write that the core has
                                           taken still takes effect, at the end of the data pass if it
                                           waits there.
first cycle after a reset ends             An APB access in the first ``pclk`` cycle after ``presetn`` rises
                                           is held with ``apb_pready`` low until the slave leaves its reset
                                           synchronizer (five ``pclk`` edges), then completes normally. A
                                           memory access then also waits for a write still held in the core
                                           from before the reset (up to the bound of Accumulator write
                                           wait); register accesses do not. A memory
                                           access or ``APPLY`` in the first cycles after ``rst_n`` rises gets
                                           ``apb_pslverr`` until ``STATUS`` stops showing the core in reset
                                           (about five ``clk`` and three ``pclk`` cycles). A sample in the first ``clk`` cycle after the
                                           core leaves reset is ignored unless the grid is running; the grid
                                           needs an ``APPLY`` with ``CTRL.run`` after a core reset.
=========================================  ==================================================================

Accumulator write wait
======================

The core holds an accumulator write from the first
``clk`` cycle of a data pass (data cycle 0) through the accumulator's done
pulse in data cycle 947. Every symbol has a data pass, inside a measurement or
not, so the wait applies whenever the grid runs and never while it is stopped.
A held write is granted in cycle 948, or in 949 when a dump read takes cycle
948, and then completes like any memory access.

The longest wait is therefore 949 ``clk`` cycles inside the core. Counted at
the APB port from the setup phase, such a transfer completes within 633
``pclk`` cycles (12.66 us), against 9 for a memory access that does not wait
(11 right after another memory access), and it never depends on
``res_ready``. The bound allows each of the four synchronizer crossings of a
write that follows another memory access to resolve a cycle late. The APB port serves one transfer at a time, so every access
behind a held write waits too, ``STATUS`` polls and ``APPLY`` included. A
burst of writes is held at most once for each data pass, which takes 948 of
every 5,480 ``clk`` cycles.

An interconnect time-out must therefore exceed 633 ``pclk`` cycles. A transfer
that a time-out ends early leaves the slave waiting for the core, and its late
``apb_pready`` would complete whatever transfer is then on the bus, so a
``presetn`` must follow any such time-out.

A write that reaches the core after the done pulse is served at once and lands
after the pass's last write-back. A measurement's first symbol writes every
word below 300 without reading it, so no clearing is needed ahead of a
measurement. Software that changes accumulator words during a measurement uses
plain writes: a read-modify-write can still drop one symbol's error, because
reads are served during the pass and the write that follows waits for its end.

A held write when ``rst_n`` falls completes with ``apb_pslverr`` and has no
effect unless the pass ended within the reset's first three ``clk`` edges.

Revisions
=========

``ID`` tells the revisions apart. Each row gives what a revision changes
against the one before it; everything else behaves the same.

==========  ==========================================================================
revision    change
==========  ==========================================================================
0x0E7A0100  first release
0x0E7A0101  made by ECO 1 on the routed layout of 0x0E7A0100: an APB write to the
            accumulator memory that meets a data pass waits for the pass
            (Accumulator write wait) where 0x0E7A0100 could lose it
0x0E7A0200  laid out anew from the RTL, with 0x0E7A0101's write wait. The timing
            error counts the CP products outside the run of matched ones, and small
            corrections need a second reference symbol's agreement, so tracking no
            longer overshoots; channel estimates are taken at the carrier's delay,
            so a carrier a few samples off the grid reads its own EVM (the plan, CP
            correlation and Channel estimate). A measurement keeps the length taken
            with its start, M0 covers the FFT window alone, ``STATUS.running``
            spans the whole measurement and clears when it is dropped, ``SYMBOLS``
            reads 0 from the grid start, and a grid start leaves the estimate
            invalid until the new grid's first reference symbol
0x0E7A0300  laid out anew from the RTL. The frequency average that predicts the
            common phase error of data symbols takes only the frequency errors of
            symbols that carry a carrier (at least a quarter of the CP products
            matched, window power of 2^10 or more), so receiver noise before a
            carrier or between its bursts no longer turns the data symbols of a
            measurement (the plan, Common phase error). Field 1 of a data symbol's
            record reads a predicted phase of 0 until the grid's first such symbol
0x0E7A0400  laid out anew from the RTL. What comes before the carrier no longer
            reaches it (the plan, CP correlation, Channel estimate and Common
            phase error). A reference symbol that does not match like a carrier
            gives no timing reading and leaves the channel estimate invalid, so
            the carrier's first reference symbol takes its own delay. So does a
            reference symbol whose window power is far above the one before, as
            when a carrier appears over a DC offset, and the frequency average
            starts anew when the window power rises that far. A delay taken from
            a first reading that nothing confirmed gives way to the next
            reference symbol's reading when the two differ by more than a
            sample. A symbol of noise passes no turn or match class on to the
            next.
            After a reference symbol of noise, the records' estimate flag and
            bit 16 of word 450 read 0
0x0E7A0500  made from the RTL for a new layout, not by an ECO. A carrier up to 48
            samples off the grid with a residual offset of 1 kHz or more now
            matches and gives readings and a valid estimate, because a symbol
            with few matched CP products passes the turn of a coherent first or
            last segment of 24 products on to the next (the plan, CP
            correlation). The frequency average starts anew when a kept
            frequency error's window power lies about 6 dB or more above the
            highest kept since the last load (12 dB above the last kept one's
            before), so a carrier 6 dB above a DC offset or a spur before it no
            longer inherits the offset's frequency error (the plan, Common phase
            error)
0x0E7A0600  made from the RTL for a new layout, not by an ECO. The frequency
            average starts anew at any rise of the window power's shift above the
            highest since the last load, and at a measurement's first symbol when
            every CP product behind its frequency error matched and ``RB_MASK``
            allocates 12 or more resource blocks, or when that error lies 1,024 or
            more from the average and the symbol was turned by the one before. The two kept errors after a load add a half and a quarter
            of their difference. A carrier only a few dB above a DC offset or a
            spur before it so reads its own EVM (the plan, Common phase error)
==========  ==========================================================================

