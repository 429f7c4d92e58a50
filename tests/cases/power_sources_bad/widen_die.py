"""Copies a DEF with its die 20 um wider on the east, so that no met5 strap reaches the east edge."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)
left, bottom, right, top = die.groups()
wider = f"DIEAREA ( {left} {bottom} ) ( {int(right) + 20 * units} {top} ) ;"
open(target, "w").write(text[:die.start()] + wider + text[die.end():])
