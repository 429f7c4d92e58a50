============
Flow library
============

The flow is a small library of Tcl stages for Yosys and OpenROAD in
``flow/lib``, driven by make, and every block keeps its own settings in a
folder of its own, ``flow/<block>``. Ogallala-EVM is the first block, so its
folder is ``flow/ogallala_evm``. The stages are the same for every block. What
a block does differently stands in its own files, and what every block shares
comes from the kit setup, which is generated from the installed kit at build
time. The stages themselves, their order and their margins are described in
the block plan (Ogallala-EVM block plan, Implementation flow).

A block's own files
===================

``make BLOCK=<block>`` selects the folder (``ogallala_evm`` by default). Every
OpenROAD stage starts from ``flow/lib/open.tcl``, which sources the kit setup
and then the block's ``setup.tcl``. Each stage's stamp also holds the block
settings that the stage reads, so a changed setting runs that stage and the
ones after it again.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - file
     - read by
     - holds
   * - ``setup.tcl``
     - every stage
     - The top module and thread count, and the settings of each stage up to
       detailed routing: ABC's delay target and the registers whose input
       cones are mapped in ABC runs of their own (``flow(abc_groups)``), the
       SDC of each mode, the macros by master and instance pattern, target
       utilization, aspect ratio and core margin, and the die once it is fixed
       at the RTL freeze (``flow(die_size)``), placement density and padding,
       fanout splitting and the ideal clock transition, the setup margins up to
       global route with the slew and hold margins, and the per-layer routing
       adjustments, antenna margin and rounds. It sources ``eco.tcl``.
   * - ``floorplan.tcl``
     - floorplan stage
     - outline, macro placement, keep-outs, pins, taps and the power grid, as
       plain OpenROAD commands on objects found by query
   * - ``clock.tcl``
     - clock-tree stage
     - sink clustering, clock ports and the spacing of their root buffers,
       and the balancing tolerances, cells and port registers
   * - ``scan.tcl``
     - scan stitching
     - number of chains, scan ports, domain order and lockup cell,
       synchronizer first stages, serpentine stripe pitch
   * - ``eco.tcl``
     - ECO stage, through ``setup.tcl``
     - the largest number of ECO rounds (``flow(eco_rounds)``) and the ECO
       stage's setup and hold margins (``flow(eco_setup_margin)``,
       ``flow(eco_hold_margin)``)
   * - ``layer_rc.tcl``
     - placement, clock tree, both global-route stages, ECO
     - the block's layer RC table, a factor per layer on the kit setup's R and
       C. It is generated (see below) and absent on a block's first run, when
       the kit setup's values stand alone.
   * - ``guide_rc.tcl``
     - global route
     - the block's guide capacitance table: per layer a capacitance per micron
       of guide and its growth with track occupancy, a term per pin, and a
       pin-span estimate for short nets. It is generated (see below), and
       without it the global-route stage keeps OpenROAD's estimate.

Outside ``flow``, a block brings its constraints per
mode (``constraints/``), ``design.json`` for the RTL file list and its sign-off
configuration (``signoff/<block>.toml``).

A few library files still name this block's objects, and a second block must
move them into its own settings first:

* ``flow/lib/clock_report.tcl`` and ``scripts/clock_insertion.tcl`` group the
  port registers by this block's port names;
* ``flow/lib/place.tcl`` sets the ideal clock transition on ``clk`` and
  ``pclk`` by name;
* ``flow/lib/kit.tcl`` corrects the views of the two SRAM masters that this
  block uses and no others;
* the Makefile's stage stamps name ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` rather than the block's ``flow(sdc_modes)``.

What the kit setup gives every block
====================================

``make kit`` runs ``flow/lib/kit.tcl``, which reads the installed sky130hd kit,
the OpenROAD platform and the kit's OpenLane setup, and writes
``build/flow/kit``. It only takes cells away or tightens a limit, with one
exception: the SRAM Liberty copy drops the 0.04 ns transition limit on the
address and mask pins, which no sky130hd cell can drive, and the SDC's
design-wide 0.75 ns limit holds there instead. A block takes all of this as it
is:

* the dont-use list (the platform's own list, the cells that the OpenLane
  setup keeps out for DRC reasons, and the enable flops ``edfxtp_1`` and
  ``edfxbp_1``), and for synthesis also the clock and delay cells;
* the clock-tree buffers, the root buffer and the hold buffers;
* the tap, end-cap, tie, diode and fill cells and the tap distance;
* the routing layers, met1 to met4 for signals and met3 to met4 for clocks;
* per-layer R and C from the kit's slow-corner OpenRCX rules, for the
  placement and global-route estimates;
* the SRAM view copies, whose LEF gives each input pin a gate area so that the
  router protects the nets into a macro against antenna damage.

The records below keep what the kit setup gave at the last recorded run, so
that a change of the installed kit shows up as a change of a committed file.

Measuring the RC table and the margins on a block
=================================================

The layer RC table and the stage margins belong to a block, because they
depend on its wire lengths, layer use and congestion. A new block measures
them on its own routed database:

1. Run the flow to the final database with the kit setup's R and C (no
   ``layer_rc.tcl`` yet).
2. ``make rc-correlation`` compares each net's wire capacitance in the
   global-route SPEF with OpenRCX extraction of the final database
   (``scripts/rc_correlation.tcl``). A net counts for a layer that holds 70% or
   more of its routed length. The figures are the median ratio per layer on
   met1 to met4, which must lie within 5%, and the share of nets over 100 um
   within 15%, which must be at least 90%. The script writes a corrected
   table into ``build/flow/reports/layer_rc.tcl``, fitted on OpenROAD's own
   global-route estimate, and a guide capacitance table into
   ``build/flow/reports/guide_rc.tcl``, fitted on the guide features that the
   global-route stage wrote (``build/flow/reports/groute_nets.txt``).
3. ``make layer-rc-table`` copies both into ``flow/<block>/``. Every stage
   from placement then runs again after a new layer table, and the
   global-route stage on after a new guide table, because their stamps
   include them. Steps 2 and 3 repeat until the corrected tables stay within
   about 1% of the ones in use.
4. ``make stage-margins`` times the final database on its extraction as
   sign-off does (``scripts/stage_margins.tcl``) and compares every endpoint
   with its slack at global route. It fails on every endpoint that met the
   global-route margin there and fails extracted, and its table gives, for
   each stage's margin, how many endpoints met it and how many of those fail.
5. ``make records RUN_NAME="run N at commit C"`` writes the records from that
   build, and they are committed with the table.

``make check-rc-bad`` and ``make check-margins-bad`` show both checks failing,
on a global-route SPEF with 30% more capacitance and on an extraction with ten
times the wire RC.

Repeatable builds
=================

Two builds from the same commit must give the same databases, GDS and views,
byte for byte, so that chip integration can rebuild a released block from its
checkout. Thread counts are set in the block's settings (``flow(threads)``,
``flow(route_threads)``) and never taken from the machine, since some steps
divide their work by thread count.

OpenROAD's ``optimize_mirroring`` is not repeatable. It collects the nets in a
hash table keyed by their addresses and sorts them by length without breaking
ties, so the order in which cells are tried depends on where the heap lies. On
run 23's scan database it mirrored 38,605 cells in one session and 38,606 in
another whose only difference was malloc's settings, and two clean builds of
the placement stage parted on four cell orientations. The placement and
clock-tree stages therefore call ``mirror_cells`` (``flow/lib/mirror.tcl``),
which makes the same greedy pass with the nets in a fixed order, longest first
and then by name. On the database above it gave exactly the cells that
``optimize_mirroring`` gave in its default session, in 20 seconds.

``make check-repeat`` runs a stage a second time from the build's own input
into a scratch folder and compares the two databases. CI repeats global
placement, the first stage that runs on several threads, and ``make
check-repeat-bad`` shows the check failing on an input with one SRAM moved by
a site. ``REPEAT_SCRIPT``, ``REPEAT_INPUT`` and ``REPEAT_OUTPUT`` name another
stage. ``make compare-builds OTHER=...`` compares every stage's database and
the views of two build folders and counts the DEF lines of the first
database that differs.

Flow library records
====================

What the next blocks inherit stands with the flow library in
``flow/records``. Each file is generated by ``flow/lib/records.tcl``
(``make records``) from a built folder and says so in its first lines, with
the run that built it. The generator fails on a missing file or a line it
cannot read, so a record is never written from part of its inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - record
     - contents
     - written from
   * - ``cell_lists.txt``
     - dont-use list, the cells that synthesis also leaves out, clock-tree and
       hold buffers, the other cells the stages take, the SRAM masters whose
       views are corrected
     - ``build/flow/kit/kit.tcl``
   * - ``routing_layers.txt``
     - signal and clock routing layers
     - ``build/flow/kit/kit.tcl``
   * - ``layer_rc.txt``
     - the kit's R and C per layer, the block's factors and the resulting
       values; the correlation measured with that table in place (median
       ratio and net count per layer, share of long nets within 15%); how far
       the corrected table lies from the one in use; the guide capacitance
       table in use and as refitted
     - ``build/flow/kit/layer_rc.tcl``, ``flow/<block>/layer_rc.tcl``,
       ``flow/<block>/guide_rc.tcl``,
       ``build/flow/logs/rc_correlation.log``,
       ``build/flow/reports/layer_rc.tcl``,
       ``build/flow/reports/guide_rc.tcl``
   * - ``stage_margins.txt``
     - each stage's setup margin and the hold margins, with how many
       endpoints met each margin at global route and how many of those fail
       extracted
     - ``flow/<block>/setup.tcl``, ``flow/<block>/eco.tcl``,
       ``build/flow/reports/stage_margins.txt``

The committed records come from run 26 (build H, a fresh clone with an empty
build folder at commit 65b26bd, whose ECO stage and later stages ran at commit
7c3ef6c). Its build used the layer RC table in use (capacitance factors 1.277,
1.155, 1.625 and 1.614 on met1 to met4, run 11's refit on its nets over
100 um) and the guide capacitance table fitted on run 21's guides and
extraction (block plan, Layer RC table). On run 26's nets the global-route estimate meets the RC
correlation target: medians of 0.982, 0.989, 0.996 and 0.985 on met1 to met4,
and 93.4% of 14,151 nets over 100 um within 15%. The layer factors refitted on
OpenROAD's own estimate lie up to 11.3% from the ones in use, which only
placement, the clock tree and the resizer's own estimates read. On nets over
100 um the estimate's resistance is 0.65 to 0.90 times the extracted one, so
the records advise the next block to fit resistance per layer as well. No
endpoint that met its stage's margin fails extracted.

Stage margins
-------------

The margins in use are those of ``setup.tcl`` and, for the ECO stage,
``eco.tcl``. They were derived from run 11's measured slack changes, and the
derivation stands in the block plan (Ogallala-EVM block plan, Stage margins).
``stage_margins.txt`` shows them on run 26: of 33,604 endpoints (33,606 at
global route), 33,429, 33,520 and 33,580 met the placement, clock-tree and
global-route margins (0.75, 0.75 and 0.3 ns), and none of those fails
extracted.
