#!/usr/bin/env bash
# Gray pointer delay and bit-to-bit skew

# Measure every lane flat, or the lane alone with --level lane, at SS in the functional mode
exec "$(dirname "$0")/flat_timing.sh" --check gray_skew --mode func --corner SS "$@"
