"""Bit-exact model of the array path searcher."""
