"""Bit-exact reference model of the crosslink receive ranging modem."""
