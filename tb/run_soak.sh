#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The wrap run waits 65,546 samples between two pulses of one channel, and
# holds the FIFO full for over 2^15 samples, so it stays out of the sign-off
# bench list, which gate simulation and mutants repeat many times.
exec tb/run_bench.sh "+test=wrap"
