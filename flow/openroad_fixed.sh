#!/bin/bash
# OpenROAD with fixed addresses and a fixed environment, so that a stage's database order depends
# on less than it did.
#
# OpenROAD keeps some of its sets in the order of memory addresses, and the clock tree stage's
# database took that order: with the kernel's address-space layout randomization on it came out in
# an order of its own on every run, with the same cells, places and timing, and the router, which
# reads the order, drew other wires. With the addresses fixed (setarch -R) the order still followed
# the environment and the build folder's name, which move where the heap's blocks fall
# (runs/fixed_addresses.rst). So each stage runs with the randomization off, in an environment that
# holds only PATH (the folder of openroad, then /usr/bin and /bin) and the variables that the
# project's Tcl scripts read, and the flow passes the build folder relative to the checkout.
# With this, a clock tree stage run again in the same checkout wrote an equal database, but two
# builds in checkouts at different paths (8 and 32 characters) still wrote clock tree databases in orders of
# their own (same content); a rebuild was seen to repeat byte for byte in a checkout at a path of
# the same length, and not at another path.
# Where the kernel refuses setarch -R, the stage runs without it and a warning says that a rebuild
# may not repeat.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
openroad=$(command -v openroad) || { echo "openroad_fixed: openroad is not on the path" >&2; exit 1; }
environment=("PATH=$(dirname "$openroad"):/usr/bin:/bin")
# Every variable that a Tcl script of the project reads as env(NAME)
names=$(grep -rhoE 'env\([A-Z_0-9]+\)' --include='*.tcl' "$root/flow" "$root/tools" "$root/tests" | sort -u | sed -E 's/env\((.*)\)/\1/')
[ -n "$names" ] || { echo "openroad_fixed: no env() names found in the project's Tcl scripts" >&2; exit 1; }
for name in $names; do
    if [ -n "${!name+set}" ]; then
        environment+=("$name=${!name}")
    fi
done
fixed=()
if setarch -R true 2> /dev/null; then
    fixed=(setarch -R)
else
    echo "openroad_fixed: warning: setarch -R is refused here; OpenROAD runs with randomized addresses, and a rebuild may not repeat" >&2
fi
exec env -i "${environment[@]}" "${fixed[@]}" openroad "$@"
