#!/bin/bash
# Memory sampler for sign-off runs

# Print the resident memory of process PID and all its descendants every INTERVAL seconds, with
# the largest of them, until PID ends; the last line gives the peak. Other runs on the machine
# are left out of the sum.
pid=$1
interval=${2:-10}
peak=0
while kill -0 "$pid" 2>/dev/null; do
  sample=$(ps -eo pid=,ppid=,rss=,comm= | awk -v root="$pid" '
    { parent[$1] = $2; rss[$1] = $3; name[$1] = $4 }
    END {
      for (p in parent) {
        q = p
        while (q != root && q in parent && q > 1) q = parent[q]
        if (q == root) { total += rss[p]; if (rss[p] > biggest) { biggest = rss[p]; big = name[p] } }
      }
      printf "%d %s:%.1fG", total / 1024, big, biggest / 1048576
    }')
  read -r total largest <<<"$sample"
  echo "$(date +%H:%M:%S) tree ${total} MB, largest $largest"
  (( total > peak )) && peak=$total
  sleep "$interval"
done
echo "peak ${peak} MB"
