#!/usr/bin/env bash
# ============================================================================
# views_timing.sh : Liberty views against flat timing, port by port
# ============================================================================
# usage: scripts/checks/views_timing.sh
# VIEWS (views) holds the committed views and VIEW_BUILD (build/views) the
# netlist and SPEF. CORNERS lists the corners (SS TT FF), LIMIT the largest
# difference in ps (5). DAMAGE=1 times a copy of the Liberty views in which
# one clock-to-output arc is 20 ps slower, which must fail.

set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS:-views}
view_build=${VIEW_BUILD:-build/views}
corners=${CORNERS:-SS TT FF}
limit=${LIMIT:-5}
damage=${DAMAGE:-0}
openroad="openroad -no_init -no_splash -exit"

fail() {
  echo "views_timing: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
command -v openroad > /dev/null || fail "openroad is not installed"
for file in "$views/ldm.lef" "$view_build/ldm.v" "$view_build/ldm.spef"; do
  [ -s "$file" ] || fail "$file is missing, run make views"
done
for corner in $corners; do
  for file in "$views/ldm_$corner.lib" "$views/ldm_${corner}_min.lib" "$views/ldm_${corner}_arrival.tcl"; do
    [ -s "$file" ] || fail "$file is missing, run make views"
  done
done

work=$(mktemp -d "${TMPDIR:-/tmp}/views_timing.XXXXXX")
echo "views_timing: $views and $view_build at $corners, working in $work"

# ---------------------------------------------------------------------------
# Damaged copy
# ---------------------------------------------------------------------------
# The first clock-to-output arc of each view gets 20 ps more on every value
# of its delay tables, in the max and the min view alike.
liberty=$views
if [ "$damage" = 1 ]; then
  liberty=$work/damaged
  mkdir -p "$liberty"
  for corner in $corners; do
    for file in "ldm_$corner.lib" "ldm_${corner}_min.lib"; do
      awk '
        /timing_type : rising_edge;/ && !done { inside = 1 }
        inside && /^ *(cell_rise|cell_fall)\(/ { table = 1 }
        inside && /^ *(rise_transition|fall_transition)\(/ { table = 0 }
        inside && table && /values\("/ {
          match($0, /values\("[^"]*"\)/)
          head = substr($0, 1, RSTART + 7)
          tail = substr($0, RSTART + RLENGTH - 2)
          count = split(substr($0, RSTART + 8, RLENGTH - 10), values, ",")
          line = head
          for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 20)
          $0 = line tail
          table = 0
          if (++changed == 2) { inside = 0; done = 1 }
        }
        { print }
        END { if (changed != 2) exit 1 }
      ' "$views/$file" > "$liberty/$file" || fail "no clock-to-output arc to damage in $views/$file"
    done
  done
  echo "views_timing: damaged copies in $liberty"
fi

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# The flat sessions run side by side, one corner each, then the wrapper
# sessions, which take seconds.
for role in flat view; do
  pids=""
  for corner in $corners; do
    ROLE=$role CORNER=$corner VIEWS=$views VIEW_BUILD=$view_build LIBERTY=$liberty THREADS=1 \
      OUT=$work/${role}_$corner.txt $openroad scripts/checks/views_timing.tcl > "$work/${role}_$corner.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid"
  done
  for corner in $corners; do
    [ -s "$work/${role}_$corner.txt" ] || { tail -20 "$work/${role}_$corner.log"; fail "$role timing at $corner did not finish"; }
  done
done

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# A port passes when both sides time it, setup and hold each within the
# limit, or when neither side has a path. Each corner's table of every port
# is left in VIEW_BUILD.
failed=0
for corner in $corners; do
  echo
  echo "views_timing: $corner, view less flat slack in ps"
  table=$view_build/views_timing_$corner.txt
  if ! awk -v limit="$limit" -v table="$table" '
    BEGIN {
      printf "# %-16s %-3s %10s %10s %7s %10s %10s %7s\n", "port", "dir", "flat_setup", "view_setup", "diff", "flat_hold", "view_hold", "diff" > table
    }
    /^#/ { next }
    FNR == NR { setup[$1] = $3; hold[$1] = $4; kind[$1] = $2; next }
    {
      line = sprintf("%-18s %-3s", $1, $2)
      for (side = 1; side <= 2; side++) {
        flat = side == 1 ? setup[$1] : hold[$1]
        view = side == 1 ? $3 : $4
        difference = (flat == "none" || view == "none") ? "-" : sprintf("%.2f", view - flat)
        line = line sprintf(" %10s %10s %7s", flat, view, difference)
      }
      print line > table
      seen[$1] = 1
      if (!($1 in kind)) { print "  " $1 " is not a port of the flat block"; bad++; next }
      for (side = 1; side <= 2; side++) {
        flat = side == 1 ? setup[$1] : hold[$1]
        view = side == 1 ? $3 : $4
        label = side == 1 ? "setup" : "hold"
        if (flat == "none" && view == "none") { none[label]++; continue }
        if (flat == "none" || view == "none") {
          printf "  %-16s %-5s flat %s, view %s\n", $1, label, flat, view
          bad++
          continue
        }
        difference = view - flat
        count[label]++
        if (!(label in low) || difference < low[label]) { low[label] = difference; lowport[label] = $1 }
        if (!(label in high) || difference > high[label]) { high[label] = difference; highport[label] = $1 }
        if (difference > limit || difference < -limit) {
          printf "  %-16s %-5s flat %9.2f, view %9.2f, difference %7.2f\n", $1, label, flat, view, difference
          bad++
        }
      }
    }
    END {
      for (port in kind) if (!(port in seen)) { print "  " port " is missing from the view"; bad++ }
      printf "  %-5s %5s %5s %9s %-18s %9s %s\n", "check", "ports", "none", "lowest", "at", "highest", "at"
      for (side = 1; side <= 2; side++) {
        label = side == 1 ? "setup" : "hold"
        printf "  %-5s %5d %5d %9.2f %-18s %9.2f %s\n", label, count[label], none[label], low[label], lowport[label], high[label], highport[label]
      }
      exit (bad > 0)
    }
  ' "$work/flat_$corner.txt" "$work/view_$corner.txt"; then
    failed=1
    echo "views_timing: $corner differs by more than $limit ps"
  fi
done

echo
if [ "$failed" = 1 ]; then
  fail "a view differs from flat timing"
fi
echo "views_timing: pass, every port within $limit ps at $corners"
