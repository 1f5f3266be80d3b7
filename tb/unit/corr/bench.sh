#!/bin/sh
# usage: bench.sh DIR [SLOTS LANES], with the bench's sources listed in DIR/sources.f
set -e
dir=$1

verilate() {
  verilator --cc --exe --main --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_corr \
    -GSLOTS=$1 -GLANES=$2 -Mdir $3 -o sim -f $dir/sources.f
}

# the runtime library takes longer to compile than a model, so it is compiled once and shared
if [ $# -eq 1 ]; then
  verilate 1 4 $dir/runtime > $dir/build_runtime.log 2>&1
  MAKEFLAGS= make -C $dir/runtime -f Vtb_corr.mk -j 3 verilated.o verilated_timing.o verilated_threads.o \
    >> $dir/build_runtime.log 2>&1
  ar rcs $dir/libverilated.a $dir/runtime/verilated.o $dir/runtime/verilated_timing.o $dir/runtime/verilated_threads.o
  exit 0
fi

# one source file per model, at -Og, which halves its compile time and keeps the run short
name=$2_$3
log=$dir/build_$name.log
if verilate $2 $3 $dir/obj_$name > $log 2>&1 \
    && MAKEFLAGS= make -C $dir/obj_$name -f Vtb_corr.mk VM_PARALLEL_BUILDS=0 VK_GLOBAL_OBJS= OPT_FAST=-Og \
      VM_USER_LDLIBS=$(realpath $dir/libverilated.a) sim >> $log 2>&1; then
  cd $dir
  ./obj_$name/sim +verilator+seed+$2$3 > run_$name.log 2>&1 || true
else
  echo "SLOTS $2 LANES $3: build failed, see $log" > $dir/run_$name.log
  tail -n 20 $log >> $dir/run_$name.log
fi
