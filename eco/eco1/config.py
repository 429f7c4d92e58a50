"""Writes signoff/ogallala_evm_eco1.toml from the block's configuration.

The revision is judged with the block's own port budgets, macros, exceptions, crossings and power
sources, so those entries are taken over unchanged; only the head (limits, design, files, views) and the
[frozen] table and goals of the ECO differ. Run again after either file changes:

    python3 eco/eco1/config.py > signoff/ogallala_evm_eco1.toml
"""
import sys

BLOCK = "signoff/ogallala_evm.toml"

HEAD = '''# Sign-off configuration of revision 0x0E7A0101 (ECO 1) of the ogallala_evm block
# Written by eco/eco1/config.py from signoff/ogallala_evm.toml; run it again rather than edit.
include = "signoff/ogallala_evm_eco1.limits.toml"
design = "build/eco1/design/design_signoff.json"
patience = 4

# The ECO's output folder; the released block's final database is its start.
[vars]
flow = "build/eco1/flow"
released = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the revision's hand-off views, committed in eco/eco1/views/
[[rebuilt]]
committed = "eco/eco1/views/ogallala_evm.lef"
built = "$flow/views/ogallala_evm.lef"

[[rebuilt]]
committed = "eco/eco1/views/ogallala_evm_*.lib"
built = "$flow/views/ogallala_evm_*.lib"
'''

FROZEN = open("eco/eco1/frozen.toml").read()


def main():
    text = open(BLOCK).read()
    start = text.index("# port budgets the specification leaves")
    body = text[start:]
    if "[frozen]" in body or "[[rebuilt]]" in body:
        sys.exit("config.py: the block configuration's body holds entries that the ECO replaces")
    sys.stdout.write(HEAD + "\n" + body.rstrip("\n") + "\n\n" + FROZEN)


main()
