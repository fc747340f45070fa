#!/usr/bin/env bash
# Layout picture
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: scripts/draw_layout.sh DATABASE PNG [--congestion REPORT] [--width PIXELS]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")
png=$2
shift 2

# Dump the outlines and draw them
dump=$(mktemp)
trap 'rm -f $dump' EXIT
echo "draw_layout: reading $database"
DRAW_ODB=$database DRAW_OUT=$dump openroad -exit -no_init -no_splash -threads 1 \
    $root/scripts/draw_layout.tcl > $dump.log 2>&1 || { cat $dump.log; exit 1; }
python3 $root/scripts/draw_layout.py $dump "$png" "$@"
