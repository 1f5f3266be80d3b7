#!/bin/sh
# usage: bench.sh DIR, with the bench's sources listed in DIR/sources.f; the run's output goes to DIR/run.log
dir=$1

if verilator --cc --exe --main --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_tdm \
      -Mdir $dir/obj -o sim -f $dir/sources.f > $dir/build.log 2>&1 \
    && MAKEFLAGS= make -C $dir/obj -f Vtb_tdm.mk -j 4 OPT_FAST=-Og sim >> $dir/build.log 2>&1; then
  $dir/obj/sim +verilator+seed+7 > $dir/run.log 2>&1
  echo "exit status $?" >> $dir/run.log
else
  echo "TDM: build failed, see $dir/build.log" > $dir/run.log
  tail -n 20 $dir/build.log >> $dir/run.log
  exit 1
fi
