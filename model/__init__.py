"""Bowsaw-RTU reference model."""
