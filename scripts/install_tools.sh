#!/usr/bin/env bash
# Tool check and install
set -euo pipefail

# Check the machine's EDA tools, which no package provides here
missing=0
for tool in yosys openroad sta verilator iverilog klayout signoff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install: $tool is not on PATH"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "install: the EDA tools above must be installed on this machine"
  exit 1
fi

# Install the Debian packages that the project's own scripts and make model use
packages=()
python3 -c "import docutils" 2>/dev/null || packages+=(python3-docutils)
command -v make >/dev/null 2>&1 || packages+=(make)
command -v sha256sum >/dev/null 2>&1 || packages+=(coreutils)
command -v rumur >/dev/null 2>&1 || packages+=(rumur)
if [ "${#packages[@]}" -gt 0 ]; then
  echo "install: apt-get install ${packages[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${packages[@]}"
fi
echo "install: tools present"
