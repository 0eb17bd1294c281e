#!/usr/bin/env bash
# RXLEV equivalence against the cut release
set -uo pipefail

cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: tests/equiv/rxlev/run.sh --out DIR [--damage]" >&2
  exit 2
}

out=""
damage=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out)
      [[ $# -ge 2 ]] || usage
      out=$2
      shift
      ;;
    --damage)
      damage=(--damage)
      ;;
    *)
      usage
      ;;
  esac
  shift
done
[[ -n $out ]] || usage

exec python3 tests/equiv/rxlev/equiv.py --reference badf826 --out "$out" "${damage[@]}"
