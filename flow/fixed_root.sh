#!/bin/sh
# Runs a flow tool with the project seen at one fixed folder, whatever folder it was checked out in.
#
# OpenROAD's mirroring step (clock-tree stage) breaks ties by the process's memory layout. The working folder
# reaches the process as its current directory, and every path that Tcl normalises (a sourced script, a
# database, a report) carries it, so the lengths of the checkout's path and of the build folder's real path
# shifted the layout and a build in another folder could flip one cell. Here the tool runs in a private mount
# namespace, in a tmpfs at FIXED_ROOT that holds the project's entries bind-mounted and the build folder's
# real path mounted as build/. Every path the tool sees is then the same in every checkout.
#
# usage: flow/fixed_root.sh command [argument ...]    (from the project's top folder; needs root for unshare)
set -eu

FIXED_ROOT=/run/pewter_vd

if [ "${FIXED_ROOT_INSIDE:-}" != 1 ]; then
    if [ ! -e build ]; then
        echo "fixed_root: no build folder in $(pwd)" >&2
        exit 1
    fi
    mkdir -p "$FIXED_ROOT"
    exec env FIXED_ROOT_INSIDE=1 FIXED_ROOT_PROJECT="$(pwd -P)" FIXED_ROOT_BUILD="$(cd build && pwd -P)" \
        unshare --mount --propagation private "$0" "$@"
fi

# inside the namespace
mount -t tmpfs -o size=1m pewter_vd "$FIXED_ROOT"
for entry in "$FIXED_ROOT_PROJECT"/* "$FIXED_ROOT_PROJECT"/.[!.]*; do
    name=${entry##*/}
    case "$name" in build | '*' | '.[!.]*') continue ;; esac
    if [ -d "$entry" ]; then
        mkdir "$FIXED_ROOT/$name"
    else
        : > "$FIXED_ROOT/$name"
    fi
    mount --bind "$entry" "$FIXED_ROOT/$name"
done
mkdir "$FIXED_ROOT/build"
mount --bind "$FIXED_ROOT_BUILD" "$FIXED_ROOT/build"
cd "$FIXED_ROOT"
unset FIXED_ROOT_INSIDE FIXED_ROOT_PROJECT FIXED_ROOT_BUILD
exec "$@"
