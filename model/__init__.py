"""Bit-exact reference model of Tumen-BTP."""
