#!/bin/sh
# the timing graph's incremental levelization is recursive, and in repair_design after the clock tree it went
# 34,900 frames deep and overflowed the usual 8 MB stack. A finite 1 GB still stops a runaway recursion
ulimit -s 1048576
exec openroad "$@"
