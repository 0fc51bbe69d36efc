#!/usr/bin/env bash
# Tool installation and presence check
set -euo pipefail

# Install missing Debian packages
debian_packages=()
command -v make >/dev/null || debian_packages+=(make)
command -v python3 >/dev/null || debian_packages+=(python3)
command -v tclsh >/dev/null || debian_packages+=(tcl)
command -v git >/dev/null || debian_packages+=(git)
if [ "${#debian_packages[@]}" -gt 0 ]; then
  echo "install: Debian packages ${debian_packages[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-install-recommends "${debian_packages[@]}"
fi

# Check the design tools of the machine image
missing=0
for tool in signoff yosys openroad verilator iverilog klayout; do
  if command -v "$tool" >/dev/null; then
    echo "install: found $tool at $(command -v "$tool")"
  else
    echo "install: missing $tool"
    missing=1
  fi
done
for path in "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2"; do
  if [ -d "$path" ]; then
    echo "install: found $path"
  else
    echo "install: missing $path"
    missing=1
  fi
done
exit "$missing"
