#!/bin/sh
# Hold at r_driven0/D (clk_1g launch, clk_d2 capture behind ICGx4) in each kind of session
cd "$(dirname "$0")"
for session in "SS" "FF" "SS FF" "SS FF modes"; do
    SESSION="$session" openroad -threads 2 -no_init -exit hold.tcl 2>&1 | grep -E "^(SS|FF)|RSZ-00(32|33)"
done
