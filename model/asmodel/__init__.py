"""Bit-exact reference model of the assembler datapath."""
