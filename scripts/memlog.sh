#!/usr/bin/env bash
# Memory record of a build: runs COMMAND and, beside it, writes one line every INTERVAL seconds
# (30 unless MEMLOG_INTERVAL says otherwise) to OUT, a tab-separated file:
#   epoch  time  avail_mb  total_mb  swap_used_mb  pswpout  top_rss_mb  top_command
# from /proc/meminfo, /proc/vmstat and ps (the largest process by resident memory). The first
# lines give the machine's cores, memory and swap. The sampler stops when COMMAND ends, and the
# script exits with COMMAND's status.
#   scripts/memlog.sh build/memlog.tsv make signoff THREADS=14
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT COMMAND [ARG...]" >&2
  exit 2
fi
out=$1; shift
interval=${MEMLOG_INTERVAL:-30}
mkdir -p "$(dirname "$out")"

meminfo() { awk -v k="$1" '$1 == k":" {print int($2 / 1024)}' /proc/meminfo; }

{
  echo "# cores $(nproc), memory $(meminfo MemTotal) MB, swap $(meminfo SwapTotal) MB"
  echo "# command: $*"
  printf 'epoch\ttime\tavail_mb\ttotal_mb\tswap_used_mb\tpswpout\ttop_rss_mb\ttop_command\n'
} > "$out"

sample() {
  local total avail swap_total swap_free pswpout top
  total=$(meminfo MemTotal); avail=$(meminfo MemAvailable)
  swap_total=$(meminfo SwapTotal); swap_free=$(meminfo SwapFree)
  pswpout=$(awk '$1 == "pswpout" {print $2}' /proc/vmstat)
  top=$(ps -eo rss=,comm= --sort=-rss | head -n 1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$(date +%s)" "$(date +%H:%M:%S)" "$avail" "$total" \
    "$((swap_total - swap_free))" "$pswpout" "$(( ${top%% *} / 1024 ))" "${top##* }" >> "$out"
}

"$@" &
job=$!
trap 'kill -TERM -- "$job" 2>/dev/null' INT TERM
while kill -0 "$job" 2>/dev/null; do
  sample
  for _ in $(seq "$interval"); do
    kill -0 "$job" 2>/dev/null || break
    sleep 1
  done
done
wait "$job"
status=$?
sample
echo "# command exit status $status" >> "$out"
exit "$status"
