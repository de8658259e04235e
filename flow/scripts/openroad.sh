#!/bin/sh
# the timing graph's incremental levelization is recursive, and in repair_design after the clock tree it went
# 34,900 frames deep and overflowed the usual 8 MB stack
ulimit -s unlimited
exec openroad "$@"
