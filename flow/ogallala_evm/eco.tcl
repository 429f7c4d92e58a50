# Ogallala-EVM ECO stage settings
#
# Patches under eco/ that the ECO stage applies to a copy of the frozen design, in this order. There are
# none before the design is frozen.
set eco(patches) {}
