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
# Root gets a plain mount namespace. Any other user gets one inside a user namespace that maps the user to root,
# so the tool sees uid 0 either way and what it writes belongs to the user outside.
#
# usage: flow/fixed_root.sh command [argument ...]    (from the project's top folder; as root, or as a user where
# unprivileged user namespaces are allowed)
set -eu

FIXED_ROOT=/run/pewter_vd

if [ "${FIXED_ROOT_INSIDE:-}" != 1 ]; then
    if [ ! -e build ]; then
        echo "fixed_root: no build folder in $(pwd)" >&2
        exit 1
    fi
    if unshare --mount true 2>/dev/null; then
        mkdir -p "$FIXED_ROOT"
        namespaces=--mount
    elif unshare --user --map-root-user --mount true; then
        namespaces="--user --map-root-user --mount"
    else
        echo "fixed_root: no mount namespace, run as root or allow unprivileged user namespaces" >&2
        exit 1
    fi
    exec env FIXED_ROOT_INSIDE=1 FIXED_ROOT_PROJECT="$(pwd -P)" FIXED_ROOT_BUILD="$(cd build && pwd -P)" \
        unshare $namespaces --propagation private "$0" "$@"
fi

# inside the namespace
# A user cannot create the folder in /run, so where it is missing a tmpfs covers /run for this namespace. The
# tools keep nothing there.
if [ ! -d "$FIXED_ROOT" ]; then
    mount -t tmpfs -o size=1m,mode=755 run "${FIXED_ROOT%/*}"
    mkdir "$FIXED_ROOT"
fi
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
