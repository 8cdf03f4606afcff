#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set"
  echo "FAIL"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=build/xprop
mkdir -p "$build"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A patch given as the argument is applied to a copy of the RTL, to show that the run fails on a bad design.
if [ $# -gt 0 ]; then
  rm -rf "$build/patched"
  mkdir -p "$build/patched"
  cp -r rtl "$build/patched/"
  if ! patch -s -p1 -d "$build/patched" < "$1"; then
    echo "the patch $1 does not apply"
    echo "FAIL"
    exit 1
  fi
  rtl=$(echo "$rtl" | sed "s|rtl/|$build/patched/rtl/|g")
fi
iverilog -g2012 -o "$build/xprop.vvp" -s garda_ren_xprop_tb \
  tb/garda_ren_xprop_tb.v $rtl models/*.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "FAIL"
  exit 1
fi

vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
status=$?
grep -v '^VCD\|^$\|^FATAL\|^ *Time:' "$build/run.log" | tail -12
if [ $status -ne 0 ] || ! grep -qx "PASS" "$build/run.log"; then
  grep -qx "FAIL" "$build/run.log" || echo "FAIL"
  exit 1
fi
