#!/usr/bin/env bash
# Writes doc/layout_routed.png from the routing picture that the flow's final
# report draws (final_routing.webp.png), cut to 1,000 pixels wide and 64 colours.
set -euo pipefail
cd "$(dirname "$0")/.."

picture=${1:-build/flow/reports/asap7/uplink_converter/base/final_routing.webp.png}
image=${2:-doc/layout_routed.png}
command -v convert >/dev/null || { echo "FAIL: ImageMagick convert is not installed" >&2; exit 1; }
[ -s "$picture" ] || { echo "FAIL: no picture $picture; run make final first" >&2; exit 1; }
convert "$picture" -resize 1000x -colors 64 "$image"
echo "wrote $image from $picture"
