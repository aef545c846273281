#!/bin/sh
# Bad hand-off views for the checks' fault cases, made from the good views in $1 into $2
set -e
views=$1
faults=$2
design=odtu_slice
python=${PYTHON_EXE:-python3}
mkdir -p "$faults"

# An east pin moved up by one track (0.34 um) in the LEF alone; the
# rectangle is read from the LEF, as the die changed since the case was
# first written
awk '/^  PIN ho_tx_data\[0\]$/ { inside = 1 }
     inside && !moved && $1 == "RECT" { printf "        RECT  %s %.2f %s %.2f ;\n", $2, $3 + 0.34, $4, $5 + 0.34; moved = 1; next }
     /^  END ho_tx_data\[0\]$/ { inside = 0 }
     { print }' "$views/$design.lef" > "$faults/pin_moved.lef"
if cmp -s "$views/$design.lef" "$faults/pin_moved.lef"; then echo "handoff_faults: ho_tx_data[0] not found in the LEF"; exit 1; fi

# The abstract as write_abstract_lef gives it, with every layer obstructed
# over the whole die, whose size the LEF's SIZE line gives
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$views/$design.lef")
[ -n "$size" ] || { echo "handoff_faults: no SIZE in the LEF"; exit 1; }
set -- $size
awk -v width="$1" -v height="$2" '/^  OBS$/ { inside = 1 }
     inside && /RECT/ { if (done[layer]++) next; sub(/RECT .*/, "RECT  0 0 " width " " height " ;") }
     inside && /LAYER/ { layer = $2 }
     /^  END$/ { inside = 0 }
     { print }' "$views/$design.lef" > "$faults/keepout_blocked.lef"
grep -q "RECT  0 0 $1 $2 ;" "$faults/keepout_blocked.lef"

# Two pins of the pin order swapped by name
awk 'BEGIN { n = 0 } !/^#/ && $2 == "E" && n < 2 { names[n] = $1; lines[n] = $0; n++; if (n < 2) next;
     a = lines[0]; b = lines[1]; sub(/^[^ ]+ */, "", a); sub(/^[^ ]+ */, "", b);
     printf "%-24s %s\n%-24s %s\n", names[1], a, names[0], b; next } { print }' \
  "$views/$design.pins" > "$faults/pins_swapped.pins"
if cmp -s "$views/$design.pins" "$faults/pins_swapped.pins"; then echo "handoff_faults: no east pins to swap"; exit 1; fi

# The SRAM cell emptied in the GDS, as a stream written without the kit's macro GDS would hold it
"$python" - "$views/$design.gds" "$faults/sram_empty.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell('sky130_sram_2kbyte_1rw1r_32x512_8')
cell.prune_subcells()
cell.clear()
layout.write(sys.argv[2])
EOF

# The model of mode10g at the slow corner without its clock-to-output arcs on ho_tx_data
mkdir -p "$faults/top"
"$python" - "$views/${design}_mode10g_ss_100C_1v60.lib" "$faults/top/${design}_mode10g_ss_100C_1v60.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
out, position, removed = [], 0, 0
for pin in re.finditer(r'pin\("ho_tx_data\[\d+\]"\) \{', text):
    start = pin.end()
    while True:
        timing = text.find('timing() {', start)
        if timing < 0:
            break
        depth, end = 0, timing
        while True:
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if text.rfind('pin(', 0, timing) != pin.start():
            break
        out.append(text[position:timing])
        position = end + 1
        removed += 1
        start = end + 1
out.append(text[position:])
open(sys.argv[2], 'w').write(''.join(out))
if removed == 0:
    sys.exit('no arc removed')
print(f'{removed} arcs removed')
EOF

# The early view of mode10g at the slow corner as the late model under the
# early view's library name, so without the earliest clock-to-output delays
mkdir -p "$faults/early"
early=${design}_mode10g_ss_100C_1v60_early.lib
sed '1s/^library (\(.*\)) {$/library (\1_early) {/' "$views/${design}_mode10g_ss_100C_1v60.lib" > "$faults/early/$early"
head -1 "$faults/early/$early" | grep -q '_early) {$' || { echo "handoff_faults: the model's first line is not its library"; exit 1; }
if cmp -s "$views/$early" "$faults/early/$early"; then
  echo "handoff_faults: the early view of mode10g at ss moves no arc, so a copy of the late model shows nothing"
  exit 1
fi
