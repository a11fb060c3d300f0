"""Bit-exact reference models of the Kizomba-DPC units."""
