"""Bit-exact reference model of the holt-seg classifier, packer and link formats."""
