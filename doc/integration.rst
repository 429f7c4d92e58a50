==============================
Ogallala-EVM integration notes
==============================

``ogallala_evm`` is a hard block for sky130hd that measures the error-vector
magnitude and adjacent-channel leakage of one 5 MHz LTE or NR carrier. The chip
carries two copies, one per receive port. Each copy takes 15.36 Msps samples
from its own down-converter, delivers 64-bit result words to the
capture-memory controller, and is configured over APB3 on its own clock. The
copies share nothing but the supply grid. The ports, registers and result words are specified in the interface document
(Ogallala-EVM interface), and the floorplan, budgets and flow are derived in
the block plan (Ogallala-EVM block plan).

The figures here come from run 26 unless another run is named. Run 26 is the
layout of revision 0x0E7A0200 (Ogallala-EVM interface, Revisions), built from
a fresh clone at commit 65b26bd with an empty build folder, and the last
layout that was signed off. Run 26's ECO stage and everything after it ran at
commit 7c3ef6c, which changes the ECO stage only. Run 26's sign-off passed
slack in both modes at every corner (worst setup +0.217 ns at ss, worst hold
+0.033 ns at ff), clocks, electrical, DRC, LVS and the rest, and every own
check of the block passed.

The tree holds revision 0x0E7A0600, which changes rules inside the CP
synchronizer, the channel estimate and the common phase error unit and no
port, pin, clock or budget. Its layout is run 32, one ``make signoff`` in an
empty build folder at commit 410486d. Its sign-off passed slack (worst setup
+0.031 ns at ss, worst hold +0.075 ns at ff), electrical, routing, antennas,
DRC, LVS and IR drop (0.50% at 185.5 mW), and every own check passed, but it
is not signed off: the clock slew at the typical corner reached 157.71 ps on
33 clock pins against 150 ps, and the committed views of that commit were an
older revision's. The committed views are run 32's since (Views).

Outline and placement
=====================

The block is a rectangle of 3,336 x 2,085 um (6.96 mm2), ``CLASS BLOCK`` with
its origin at the lower left corner. The outline was fixed at the RTL freeze
and has not changed since. The core stands 10 um inside it, so that the
block's own cells, taps and macro halos all lie within (10.12, 10.88) to
(3,325.80, 2,072.64) um.

Both copies are placed in R0. That is the only orientation that has been
built and checked, and the abstract declares no ``SYMMETRY``. A turn by 90
degrees is not possible, because the block's met5 supply pins would then run
north to south across the chip's east-west met5 grid. A mirrored copy keeps
met5 east-west but moves the pin edges (MY puts the samples on the east
edge, MX puts APB and scan on the north), and no run has checked one.

The abstract obstructs li1 to met4 over the whole die, but for a notch one
spacing wide around each pin, so the chip routes nothing below met5 over the
block. met5 is left free for the chip's grid, and the block's only met5 shapes
are its supply straps, which are pins. The block needs no halo of its own.
The chip should keep its cells far enough back from the pin spans below to
bring in every pin on its layer, and must leave the met5 strap ends
on the west and east edges free for its supply grid.

Pins
----

Each group runs in data-flow order along its edge, evenly spaced on the
routing tracks, and every pin sits at the die edge. The north edge has no
pins. The abstract gives every position. Run 26's abstract puts every pin and
strap where run 23's did.

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 50 28

   * - edge
     - layer
     - pins
     - ports, in order
     - span (um)
   * - west
     - met3
     - 36
     - ``smp_i[15:0]``, ``smp_q[15:0]``, ``smp_valid``, ``smp_frame``,
       ``clk``, ``rst_n``, from south to north
     - y 526 to 1,555, pitch about 29.4
   * - east
     - met3
     - 66
     - ``res_ready``, ``res_valid``, ``res_data[63:0]``, from south to north
     - y 457 to 1,542, pitch about 16.7
   * - south
     - met2
     - 103
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``pclk``, ``presetn``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[13:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out[7:0]``, from west to east
     - x 1,117 to 2,218, pitch about 10.8

The met3 pins are 1.0 by 0.3 um and the met2 pins 0.14 by 1.0 um. Buses run
from the high bit to the low bit. ``clk`` lies at y = 1,525.6 um and ``pclk``
at x = 1,225.2 um.

Supply
======

``VPWR`` and ``VGND`` are the block's only supply pins. They are met5 straps
1.6 um wide that run east-west across the whole die, 27.56 um apart for each
net, with the two nets alternating every 13.78 um. The lowest is a ``VGND``
strap centred at y = 24.66 um, and the lowest ``VPWR`` strap is centred at
y = 38.44 um. There are 75 ``VGND`` and 74 ``VPWR`` straps. Inside the block,
met4 straps at 27.6 um and met1 rails take the supply down to the cells, and
the macros take it from met5 through their met4 pins.

The block is fed only at the strap ends on the west and east edges (x = 0 to
1.6 um and 3,334.4 to 3,336 um). The chip's met5 grid must continue every
strap on the same pitch, meeting each strap end to end, at both edges. The met5 over the rest of the block belongs to the
block, and the chip may neither cut nor strap over it. The block's IR
analysis takes every strap end at both edges as an ideal source. Feeding from
one edge only, or from fewer straps, has not been analysed.

Static IR drop is shared out between the levels, because the drops add. The
block's share is 3% per rail, analysed with 6 mW added for each of the ten
SRAM macros (Ogallala-EVM requirements, Targets). The chip must hold its own
drop up to the strap ends within whatever remains of its budget.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - rail
     - share of the block
     - static drop, run 26
     - current, run 26
   * - ``VPWR``
     - 3%, 54 mV at 1.80 V
     - 0.51% (9.25 mV), 148 feed points
     - 96.8 mA, 48.9 mA from the west and 47.8 mA from the east, at most
       1.81 mA at one strap end
   * - ``VGND``
     - 3%, 54 mV at 1.80 V
     - 0.51% (9.27 mV), 150 feed points
     - 96.8 mA, 48.6 mA to the west and 48.1 mA to the east, at most
       2.72 mA at one strap end

These come from run 26's sign-off ``ir`` check at the typical corner
(1.80 V). The power is 174.2 mW, with the activity of the sustained workload bench run
(``test=workload``) at 76.8 MHz and 50 MHz. It includes 66.8 mW for the SRAMs,
of which 60 mW are the 6 mW added per macro. The worst ``VPWR`` drop lies in
the middle of the block, under a clock buffer at (1,514.8, 894.9) um. The currents per edge are the sums, over the straps, of the
current in each strap's met5 segment at the die edge in the solver's current
report. Both copies together draw about 194 mA per rail. The power and the drop are estimates,
because the SRAMs have a typical view only and the activity comes from a run
without cell delays, which leaves glitch power out.

Clocks
======

=========  ======  =====================  ==================================
clock      edge    ``func``               ``shift``
=========  ======  =====================  ==================================
``clk``    west    13.02 ns (76.8 MHz)    40 ns (25 MHz)
``pclk``   south   20 ns (50 MHz)         40 ns, the same waveform as ``clk``
=========  ======  =====================  ==================================

In ``func`` the two clocks are asynchronous to each other, and every crossing
inside is synchronized, so the chip can run them from unrelated sources.
There are no clock multiplexers or divided clocks inside. The two copies need
no relation between their clocks either.

Insertion delay
---------------

Each clock enters through a root buffer beside its pin and reaches every
register through the block's own tree. The port budgets below count from the
mean clock arrival at the block's registers, not from the clock pin. The
chip's tree must therefore treat each clock pin as a sink that is already
this much deep, and balance it against the neighbours that drive the samples
and take the results.

The table gives the arrival of each clock's rising edge at its registers,
counted from the edge at the clock pin. Early is the earliest arrival at each
register and late the latest, with the 5% OCV derates, and the mean is the mean
of the two over all registers, which is what the port budgets count from.

=====  ======  ==========  ==========  ==========  =========================
clock  corner  early mean  late mean   mean        registers, earliest to
                                                   latest
=====  ======  ==========  ==========  ==========  =========================
clk    ss      4.203       4.645       4.424       3.727 to 4.865
clk    tt      -           -           2.512       -
clk    ff      1.587       1.754       1.671       1.366 to 1.828
pclk   ss      2.000       2.210       2.105       1.911 to 2.273
pclk   tt      -           -           1.205       -
pclk   ff      0.767       0.848       0.807       0.735 to 0.872
=====  ======  ==========  ==========  ==========  =========================

All figures are in ns. The port registers lie close to their clock's mean:

=======================  ==========================  ==========================
port registers           mean at ss                  mean at ff
=======================  ==========================  ==========================
samples (34)             4.434, 0.010 after the      1.675, 0.004 after the
                         ``clk`` mean                ``clk`` mean
``res_ready`` (66)       4.401, 0.023 before         1.665, 0.006 before
results (58)             4.408, 0.016 before         1.667, 0.004 before
APB inputs (492)         2.103                       0.806
APB outputs (34)         2.132                       0.817
=======================  ==========================  ==========================

The ss and ff figures come from run 26's final database through
``scripts/clock_insertion.tcl`` (``make clock-insertion``), with the max-RC
extraction at ss and the min-RC one at ff, each corner in an OpenROAD session of
its own, in ``func`` with propagated clocks. They include 0.03 ns (ss) and
0.01 ns (ff) from the pin to the root buffer's input, with the assumed
clkbuf_8 driver. The tt means are the clock arrivals that run 26's sign-off
timing check reports at tt (``clock_arrival_*`` in its record), since that
script loads only the slow and fast libraries. At ss and ff those arrivals
(4.424 and 2.104 ns, 1.671 and 0.807 ns) agree with the script's means within
1 ps.

For the chip's clock tree this means that the down-converter's output
registers, the capture-memory controller's input registers and the APB
master's registers must see their clock edge when the block's mean register
sees its own. For example, at ss the chip must deliver ``clk`` to the block's
pin about 4.4 ns before it reaches the down-converter's registers, and at ff
about 1.7 ns before. The ``clk`` tree is 34% of the core period deep at ss. A
chip tree that balances it at one corner leaves the difference between the
block's scaling and its own as skew at the other, and that skew comes out of
the port budgets below. The clock-tree stage's own estimate on placement
parasitics (run 26, ``reports/cts_clocks.txt``) gave a mean of 4.759 ns at ss
and 1.741 ns at ff for ``clk``, against late means of 4.645 and 1.754 ns
extracted, so the extracted figures above are the ones to use.

The Liberty views time each port from its clock pin with this insertion
inside their arcs, so the chip's timing with the views needs no separate
latency.

Port budgets
============

The budgets assume the following of the chip at every port, with the delays
counted from the block's mean clock arrival. Every block output is driven from
a register and every input goes to a register, with no path from an input to
an output. The samples arrive late in the period because the down-converter's
last decimator drives its output unregistered.

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 24 24

   * - ports
     - dir
     - clock
     - ``func``
     - ``shift``
   * - ``smp_i[15:0]``, ``smp_q[15:0]``, ``smp_valid``, ``smp_frame``
     - in
     - ``clk``
     - valid 8.46 ns after the edge (65%), held 0 ns
     - the same
   * - ``res_ready``
     - in
     - ``clk``
     - valid 8.46 ns after the edge, held 0 ns
     - the same
   * - ``res_data[63:0]``, ``res_valid``
     - out
     - ``clk``
     - taken 5.2 ns before the next edge, held 0 ns
     - the same
   * - ``apb_paddr[13:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - valid 9 ns after the edge (45%), held 0 ns
     - the same
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - taken 9 ns before the next edge, held 0 ns
     - the same
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - valid 5.208 ns after the edge (40% of the period)
     - valid 16 ns after the edge (40%)
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 5.208 ns before the next edge
     - 16 ns before the next edge
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - held at 0
     - held at 1
   * - ``rst_n``, ``presetn``
     - in
     - none
     - asynchronous, at most one core period (13.02 ns) of wire, no hold check
     - at most 40 ns, no hold check

Run 26's final database leaves this much of each budget unused at the port
registers, in ns (``make clock-insertion``: the worst path from each input
group and to each output group, ``func``, each corner with its own extraction
in a session of its own):

=====================================  ================  ================
ports                                  setup slack, ss   hold slack, ff
=====================================  ================  ================
samples                                1.553             0.238
``res_ready``                          0.433             0.191
APB inputs                             1.745             0.210
``scan_in`` (``func``)                 1.592             0.081
every output                           4.606 or more     0.276 or more
=====================================  ================  ================

``res_ready`` has the least left at ss, under half a nanosecond, so the chip
must deliver it within its 8.46 ns. At ff, ``scan_in`` has the least hold
slack left, 0.081 ns.

The block's timing assumes that every input is driven by a
sky130_fd_sc_hd__buf_4, that ``clk`` and ``pclk`` are driven by a
sky130_fd_sc_hd__clkbuf_8, and that every output sees 20 fF, about 150 um of
wire and one buffer input. The port registers lie within 0.11 ns of their
clock's mean arrival at ss in run 26 (sign-off's ``clocks`` check allows
0.5 ns for ``clk`` and 0.6 ns for ``pclk``).

The APB slave decides every access in its setup phase and never reads
``apb_penable``. A register access completes in the first access cycle, and a
memory access holds ``apb_pready`` low until the core answers (the interface
document gives the wait bounds).

Reset and test mode
===================

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low
and asynchronous, and each passes a reset synchronizer in its own clock
domain, which samples the assertion too. Each must therefore stay low for at
least three cycles of its clock with the clock running. A reset of one domain
alone leaves the other running. While the core is in reset it ignores
``smp_valid``, drops ``res_valid`` within six ``clk`` edges and answers APB
memory accesses and ``APPLY`` with ``apb_pslverr``. After a core reset the
block measures nothing until software writes ``APPLY`` again with
``CTRL.run`` set. While the APB side is in reset the core keeps measuring with
the configuration it holds. The outcome of each case is specified in the
interface document (Ogallala-EVM interface, Where requests meet).

In mission mode the chip must hold ``scan_en`` and ``test_mode`` at 0. In the
``shift`` mode both are 1, the tester drives ``clk`` and ``pclk`` with one
25 MHz waveform, and both resets are held static. In test mode the reset
synchronizers are bypassed, so the reset ports act directly, every SRAM is
deselected, and the clock gates are held open by ``scan_en``. The two copies
can share ``scan_en``, ``test_mode`` and the shift clock.

Scan chains
===========

Each copy has eight chains, from ``scan_in[n]`` to ``scan_out[n]``, stitched
by placement. All 14,968 flip-flops are scanned. A chain that holds ``pclk``
flops takes them first and passes to the ``clk`` flops through a lockup
latch (sky130_fd_sc_hd__dlxtn_1, named ``scan_lockup_<chain>_0``), which holds
the data for half a period so that the skew between the two trees cannot
cause a hold miss. No chain ends on a synchronizer's first stage. Run 26
stitched these chains:

=====  =====  =============  ===================================  ============
chain  flops  lockup latch   order of domains                     wire (mm)
=====  =====  =============  ===================================  ============
0      1,871  none           ``clk`` 1,871                        35.5
1      1,871  none           ``clk`` 1,871                        30.7
2      1,871  1              ``pclk`` 22, latch, ``clk`` 1,849    30.3
3      1,871  1              ``pclk`` 296, latch, ``clk`` 1,575   30.5
4      1,871  1              ``pclk`` 225, latch, ``clk`` 1,646   31.9
5      1,871  1              ``pclk`` 3, latch, ``clk`` 1,868     34.4
6      1,871  none           ``clk`` 1,871                        33.1
7      1,871  none           ``clk`` 1,871                        54.9
=====  =====  =============  ===================================  ============

The lockup latch adds no shift cycle, so a full load takes 1,871 cycles,
74.8 us at 25 MHz. The scan shift simulation passed a pattern through all eight
chains of run 26's final netlist in exactly that many cycles, and it fails on
a chain cut one flop short. The chain order changes with every placement, so
the test patterns must come from the closing run's netlist.

Views
=====

``make views`` builds every view from the final database into
``build/flow/views``, running the flow up to it first. The abstract and the
Liberty views are also committed in ``views/``, where ``make handoff-views``
copies them, and sign-off compares the committed files with each new build.
The committed views are run 32's, of revision 0x0E7A0600, the RTL in the
tree. Run 32's sign-off compared the views committed before them (run 29's)
and failed its ``rebuilt`` check, so no sign-off has yet compared these with
a rebuild. The figures in these notes are run 26's where no other run is
named. The GDS, the netlists and the SPEF are
not committed, since make rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - view
     - file
     - notes
   * - GDS
     - ``ogallala_evm.gds``
     - Streamed by KLayout from the final DEF, with the kit's cell and SRAM
       layouts.
   * - abstract
     - ``ogallala_evm.lef``
     - Pins at the die edge, and ``VPWR`` and ``VGND`` as their met5 straps.
       li1 to met4 are obstructed over the whole die, but for a notch one
       spacing wide around each pin. met5 is left free for the chip's grid.
       Each signal pin carries the gate and diffusion area on its net inside
       (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``).
   * - Liberty
     - ``ogallala_evm_MODE_CORNER.lib``
     - Timing model of ``func`` and of ``shift``, each at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95, from that corner's extraction.
   * - SPEF
     - ``ogallala_evm_CORNER.spef``
     - OpenRCX with the kit's max rules at ss, nominal rules at tt and min
       rules at ff.
   * - netlist
     - ``ogallala_evm.v``
     - The final netlist with scan, without supply pins, taps, decaps or
       fill, for simulation and for timing with the SPEF.
   * - netlist with supplies
     - ``ogallala_evm_pg.v``
     - Every cell with its supply pins, for LVS.
   * - netlist without scan
     - ``ogallala_evm_noscan.v``
     - The synthesized netlist, before scan (see below).
   * - SDC
     - ``ogallala_evm_func.sdc``, ``ogallala_evm_shift.sdc``
     - Each mode's constraints as sign-off reads them, with the test inputs
       held by case analysis.

The chip times both modes, because its scan chains run through the block's
scan ports, so there is a Liberty view for each. In ``func`` the test inputs
are held at 0, and in ``shift`` at 1, where the resets reach the registers
through the test bypass. On run 26's database the two differ only in the
reset arcs, apart from 0.01 ps of rounding in one clock-tree path at ss and at
tt.

Each Liberty view is written in a session that loads its corner alone. With
several corners loaded, every view would get the slow corner's clock-to-output,
which hides hold misses at the chip level. The views are also written without
the drivers and the output load of the block's SDC, which the chip times
itself. With the drivers, every arc would carry the clock driver's delay (55
ps at ss on run 11's database) and each input's arcs its own driver's (27 to
79 ps). With the load, write_timing_model takes the outputs' arrivals at 20 fF
and then adds the chip's load from its tables again (74 to 86 ps on every
clock-to-output arc at ss).

The clock-to-output arcs contain the block's clock insertion delay, and each
clock pin gives the shortest and longest path of the tree
(``min_clock_tree_path``, ``max_clock_tree_path``). The arcs hold for a chip
timed with propagated clocks. With ideal clocks, OpenSTA takes each
clock-to-output arc less the tree's path.

The block is flat and its scan flops are part of the layout, so no netlist
without scan matches the GDS. The view without scan is the synthesized
netlist, before the flow replaces its flops by scan flops and stitches the
chains. It has plain flops, ``scan_out`` tied low and the same ports as the
block. It is the netlist that equivalence relates to the RTL, and it serves
functional simulation. It has no clock tree or repair buffers, so it is never
timed with the SPEF or used for LVS.

Revision 0x0E7A0101
-------------------

The revision made by ECO 1 (Ogallala-EVM interface, Revisions) has its own
views, built by ``make eco1-views`` into ``build/eco1/flow/views`` from the
ECO's final database. Its abstract and Liberty views, from the ECO's third
run, are committed in ``eco/eco1/views``. The abstract equals the block's: the ECO changes no pin,
port or outline. The Liberty views are written as the block's are, one corner
to a session. Their tables differ from the block's (617 lines of the
``func`` view at ss), since the ECO changed cells and routed the nets on the
SRAM pins again. A chip that
takes the revision takes all of its views together, since its GDS holds the
ECO's cells and wires. ECO 1's stages run at commit b12974b, the last whose
RTL is revision 0x0E7A0100; revisions 0x0E7A0200 to 0x0E7A0600 carry its
change in the RTL.

Checks of the views
-------------------

``make check-views`` reads each view back with the tool that takes it, and
``make check-views-bad`` shows each check failing on a damaged copy. Both are
among the own checks of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - view
     - read by
     - compared with the final database
     - run 26
   * - abstract
     - OpenROAD
     - size; every pin's name, direction and shapes; each pin on the die edge;
       every met5 strap a pin shape; li1 to met4 obstructed everywhere but at
       the pins, and no pin covered; met5 free; antenna areas on every input
       that drives a gate and every output but the tied ones
     - 207 pins, 149 straps, antenna areas on 195 pins
   * - Liberty
     - OpenSTA
     - setup and hold of every input and clock-to-output of every output,
       against each clock, with the flat timing of the database at the same
       corner, its SPEF and the mode's constraints (no derates)
     - 380 arcs in each of the six views; setup and hold within 0.01 ps,
       clock-to-output within 6.9 ps at ss, 3.6 ps at tt and 2.6 ps at ff
   * - netlist, SPEF
     - OpenSTA
     - links; every cell with a signal pin in the same number; every name in
       each corner's SPEF found, and every driver with a load annotated
     - 132,095 instances; 1,255 drivers without a load, none unannotated
   * - netlist without scan
     - OpenSTA
     - links with the block's ports and no scan flop
     - 111,485 instances
   * - GDS
     - KLayout
     - one top cell, the die as its extent, a label inside every signal
       port's shape, and the placed cells of each master in the same number,
       each with a layout
     - 657,532 cells of 254 masters, 205 labels

The Liberty check runs the same procedure on both sides. Each input gets an
input delay of 0 from one clock at a time, and each output an output delay,
with the mode's clocks, case analysis and exceptions but without the SDC's
port delays, drivers and derates, and with 20 fF on every output. The flat
side times the database. The view side wraps the view in a netlist with the
same ports and times that with propagated clocks. Setup and hold must agree
within 1 ps, since the view writes them as scalars to 0.01 ps. Clock-to-output
must agree within 10 ps. The view adds the chip's load to its pin capacitance,
which is the block's own wire to the port (1.1 to 2 fF), and that shows as up
to 7 ps at ss on run 26's database. A load counted twice (74 ps or more) or the
slow corner's arcs in a fast view fails by far.

Estimates
=========

The SRAMs have only a typical view (TT, 1.8 V, 25 C), which the block's
timing uses at every corner under a 10% derate. Every figure of a path into or
out of a macro is therefore an estimate, and so are the block's power, its IR
drop and the currents above. No port path passes through a macro, so the
port budgets, the insertion delays and the Liberty views' port arcs do not
rest on the SRAM views. The Liberty views model the ports only; the block's
internal setup, hold and slew are sign-off's, which run 26 passed at every
corner on the SRAMs' typical views.
