#!/usr/bin/env bash
# Clock skew and insertion across both levels

# Measure every sink flat, at SS in the functional mode
exec "$(dirname "$0")/flat_timing.sh" --check clock_tree_check --mode func --corner SS "$@"
