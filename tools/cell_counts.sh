#!/bin/sh
# Cell counts from the flat cell usage report of tools/synth.tcl: all cells, logic cells
# (buffers and ties aside), flip-flops, macros, the SLVT share and the cell area in um2.
awk '
    $3 ~ /_ASAP7_75t_/ {
        count = $1
        all += count
        area += $2
        if ($3 ~ /^(BUF|HB)/) buffers += count
        if ($3 ~ /^TIE/) ties += count
        if ($3 ~ /^(DFF|SDF)/) flops += count
        if ($3 ~ /_SL$/) slvt += count
        next
    }
    $3 ~ /^(fake|dematch$)/ { macros += $1 }
    END {
        if (all == 0) { print "no cells read" > "/dev/stderr"; exit 1 }
        printf "cells %d logic %d flops %d macros %d slvt_pct %.1f area %.1f\n", all, all - buffers - ties, flops, macros, 100 * slvt / all, area
    }
' "$1"
