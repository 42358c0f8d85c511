#!/bin/bash
# ============================================================================
# install_deps.sh : system packages for the build and the tests
# ============================================================================
set -euo pipefail

# Debian packages
packages="make python3 tcl"
missing=""
for package in $packages; do
    dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done

if [ -n "$missing" ]; then
    apt-get update
    apt-get install -y $missing
fi

# Installed tools the flow needs
for command in signoff openroad yosys verilator klayout; do
    if ! command -v "$command" >/dev/null; then
        echo "missing tool: $command" >&2
        exit 1
    fi
done
