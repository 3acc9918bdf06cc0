#!/usr/bin/env bash
# Golden and update bitstreams of two routed designs, and the flash image that holds both
# usage: scripts/images.sh GOLDEN.config UPDATE.config OUTDIR
set -uo pipefail

usage="usage: scripts/images.sh GOLDEN.config UPDATE.config OUTDIR"
golden_config=${1:?$usage}
update_config=${2:?$usage}
out=${3:?$usage}
for config in "$golden_config" "$update_config"; do
  if [ ! -s "$config" ]; then
    echo "images: $config is missing, the routed run has not written it"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out/golden.bit" "$out/update.bit" "$out/flash.bin"

# flash map of the host chapter, which host_flash.sv enforces
golden_address=0x000000
update_address=0x400000
flash_mbit=128

# Both images have multiboot on. The golden image boots the update region on a reboot,
# and the update image boots the golden image.
ecppack --input "$golden_config" --bit "$out/golden.bit" --bootaddr $update_address || exit 1
ecppack --input "$update_config" --bit "$out/update.bit" --bootaddr $golden_address || exit 1

# ecpmulti sets the boot addresses itself, so its images must equal the two above
ecpmulti --flashsize $flash_mbit --input "$out/golden.bit" --input "$out/update.bit" \
  --address $update_address --output "$out/flash.bin" > "$out/ecpmulti.log" 2>&1 || exit 1

python3 scripts/check_flash_map.py --map doc/spec_host.rst --rtl rtl/host/host_flash.sv \
  --flash-mbit $flash_mbit --golden "$out/golden.bit" --golden-address $golden_address \
  --update "$out/update.bit" --update-address $update_address --flash "$out/flash.bin" \
  | tee "$out/images.txt"
status=${PIPESTATUS[0]}

# the runs the configurations came from
for image in golden update; do
  config=${image}_config
  summary="$(dirname "${!config}")/summary.txt"
  if [ -s "$summary" ]; then
    echo "$image routed run: $(head -1 "$summary")" | tee -a "$out/images.txt"
  else
    echo "$image routed run: no summary beside ${!config}" | tee -a "$out/images.txt"
  fi
done
commit="$(dirname "$golden_config")/../../commit.txt"
[ -s "$commit" ] && echo "golden commit: $(cat "$commit")" | tee -a "$out/images.txt"
echo "update commit: $(git rev-parse HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')" \
  | tee -a "$out/images.txt"
exit $status
