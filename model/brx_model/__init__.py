"""Bit-true reference model of the brx burst receiver."""
