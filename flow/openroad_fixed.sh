#!/bin/bash
# OpenROAD with fixed addresses, a fixed environment and fixed paths, so that a stage's database
# does not depend on where the checkout and the build folder lie.
#
# OpenROAD keeps some of its sets in the order of memory addresses, and the clock tree stage's
# database took that order: with the kernel's address-space layout randomization on it came out in
# an order of its own on every run, with the same cells, places and timing, and the router, which
# reads the order, drew other wires. With the addresses fixed (setarch -R) the order still followed
# the environment, the build folder's name and the checkout's path, which move where the heap's
# blocks fall; at one pair of paths the clock tree stage's repair even made other buffers
# (runs/fixed_addresses.rst). So each stage runs with the randomization off, in an environment that
# holds only PATH (the folder of openroad, then /usr/bin and /bin) and the variables that the
# project's Tcl scripts read, in a mount namespace of its own in which the checkout and the build
# folder lie at fixed paths. Two clock tree stages run so in checkouts at paths of 8 and 32
# characters, with build folders of different names, wrote equal databases byte for byte.
# Where the kernel refuses setarch -R or the mounts, the stage runs without them and a warning says
# that a rebuild may not repeat.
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
# Fixed paths
# OpenROAD and Tcl keep the paths that a stage opens, made absolute, and so the checkout's path and
# the build folder's real path move where the heap's blocks fall. In a mount namespace of its own,
# the checkout is mounted at $fixed_root/checkout and the build folder at $fixed_root/build, and
# OpenROAD runs there, so every checkout and build folder looks alike to it. Where mounts are
# refused, or the stage runs outside the checkout, it runs in place and a warning says so.
fixed_root=/tmp/bismite_tdr_fixed
here=$(pwd -P)
root_real=$(cd "$root" && pwd -P)
case "$here/" in
    "$root_real"/*) sub=${here#"$root_real"} ;;
    *) sub="" ; here_outside=1 ;;
esac
mkdir -p "$fixed_root"
if [ -z "${here_outside:-}" ] && unshare -m --propagation private sh -c "mount -t tmpfs tmpfs '$fixed_root'" 2> /dev/null; then
    build_real=""
    if [ -n "${FLOW_BUILD:-}" ]; then
        mkdir -p "$FLOW_BUILD"
        build_real=$(cd "$FLOW_BUILD" && pwd -P)
        for i in "${!environment[@]}"; do
            case "${environment[$i]}" in FLOW_BUILD=*) environment[$i]="FLOW_BUILD=$fixed_root/build" ;; esac
        done
    fi
    exec unshare -m --propagation private bash -c '
        set -e
        fixed_root=$1 root=$2 build=$3 sub=$4
        shift 4
        mount -t tmpfs tmpfs "$fixed_root"
        mkdir "$fixed_root/checkout"
        mount --bind "$root" "$fixed_root/checkout"
        if [ -n "$build" ]; then
            mkdir "$fixed_root/build"
            mount --bind "$build" "$fixed_root/build"
        fi
        cd "$fixed_root/checkout$sub"
        exec "$@"' openroad_fixed "$fixed_root" "$root_real" "$build_real" "$sub" \
        env -i "${environment[@]}" "${fixed[@]}" openroad "$@"
fi
echo "openroad_fixed: warning: OpenROAD runs at the checkout's own path, which a rebuild elsewhere may not repeat" >&2
exec env -i "${environment[@]}" "${fixed[@]}" openroad "$@"
