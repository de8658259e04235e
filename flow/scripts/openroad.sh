#!/bin/sh
# the timing graph's incremental levelization recurses along the scan chains, and after the clock tree's repairs it
# went 34,900 frames deep and overflowed the usual 8 MB stack
ulimit -s unlimited
exec openroad "$@"
