"""Bit-exact reference model of Ogallala-EVM."""
