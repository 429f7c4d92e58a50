Run 10 report excerpts
======================

Copies of the flow's own reports from run 10 (``build/flow/reports`` of that
run; runs/README.rst, Run 10, says which commit made each stage), kept so that
the figures in runs/README.rst and the README can be read without the build
folder. Each file is written by the flow stage named below and is not edited.

==============================  ===========================================
file                            written by
==============================  ===========================================
synth_cells.txt                 synthesis report (``flow/lib/synth_report.tcl``)
scan_chains.txt                 scan stitching (``flow/lib/scan_stitch.tcl``)
cts_balance.txt                 clock balancing (``flow/lib/clock_balance.tcl``)
cts_clocks.txt                  clock report (``flow/lib/clock_report.tcl``)
cts_slack.txt, cts_hold.txt     clock-tree stage, after its repair
groute_slack.txt,               global-route stage, on its own parasitics
groute_hold.txt
eco_slack_before.txt,           ECO stage, on OpenRCX extraction of the
eco_hold_before.txt             routed database (no round ran)
eco_electrical_before_head.txt  the same, first 40 lines of the slew report
eco_worst_path.txt              the same, worst setup path at ss
runtimes.txt                    every stage's wall time
==============================  ===========================================
