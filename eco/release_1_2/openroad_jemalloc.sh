#!/bin/sh
# OpenROAD with the jemalloc allocator, for release 1.2's top (its flow
# stages and ECO rounds take this as OPENROAD_EXE, scripts/signoff_r12.sh).
#
# With the C library's allocator the detailed router keeps the memory of
# each pass's routing workers: the partition's route grew from 2.5 to
# 18.1 GB over its first pass and peaked at 20.5 GB (8 threads). With
# jemalloc the same first pass on the same database, on 6 threads, ended
# at 2.3 GB (peak 16.4 GB), took 3 h 09 min of processor time against
# 3 h 55 min and gave the same 17,708 markers, layer by layer (run R7).
# The allocator changes no algorithm; the partition's stages keep the
# C library's, so that they give release 1.1's databases byte for byte.
lib=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
if [ ! -r "$lib" ]; then
  echo "openroad_jemalloc: no $lib (Debian package libjemalloc2)" >&2
  exit 1
fi
exec env LD_PRELOAD="$lib${LD_PRELOAD:+:$LD_PRELOAD}" \
  "${VBE_OPENROAD:-$FLOW_HOME/../tools/install/OpenROAD/bin/openroad}" "$@"
