"""Bit-accurate reference model of Lipari-CLCT."""
