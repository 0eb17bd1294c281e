#!/usr/bin/env bash
# FIFO read cut on a copy of the RTL
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${1:-build/cut}
patch_file=runs/28_latency_cut/fifo_read.patch

# Copy the RTL and apply the patch there, never in rtl/
echo "copying rtl/ to $out/rtl"
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
echo "applying $patch_file"
if ! patch -p2 -d "$out/rtl" --forward --no-backup-if-mismatch --reject-file=- < "$patch_file"; then
  echo "FAIL: $patch_file does not apply to rtl/"
  exit 1
fi

# Write design.json and signoff/ncm.toml copies on the patched RTL at both periods
for grade in 13.333 11.111; do
  name=${grade%%.*}
  python3 - "$out" "$grade" "$name" <<'EOF'
import json
import sys

out, grade, name = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open("design.json"))
design["files"] = [path.replace("rtl/", f"{out}/rtl/", 1) for path in design["files"]]
periods = {"core_clk": grade, "hclk": round(2 * grade, 3)}
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
open(f"{out}/design_{name}.json", "w").write(json.dumps(design, indent=2) + "\n")

config = open("signoff/ncm.toml").read()
if config.count('design = "design.json"\n') != 1:
    sys.exit("signoff/ncm.toml has no single design line to replace")
config = config.replace('design = "design.json"\n', f'design = "{out}/design_{name}.json"\n')
open(f"{out}/ncm_{name}.toml", "w").write(config)
print(f"wrote {out}/design_{name}.json and {out}/ncm_{name}.toml, core_clk {grade} ns")
EOF
done

echo "PASS: patched RTL in $out/rtl"
