"""Bit-exact reference models of the slice."""
