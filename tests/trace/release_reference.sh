#!/bin/bash
# Release 1.0's rtl/ with the allocation mend, made in the folder given from a
# copy of rtl/ and checked against the hashes after each patch
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:?usage: release_reference.sh FOLDER}
release_patch=${RELEASE_PATCH:-$root/patches/release_1_0.patch}
allocation_patch=${ALLOCATION_PATCH:-$root/patches/release_1_0_allocation.patch}

for patch_file in "$release_patch" "$allocation_patch"; do
    if [ ! -f "$patch_file" ]; then
        echo "FAIL missing $patch_file"
        exit 1
    fi
done

rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/"

apply_patch() {
    if grep -q '^--- ' "$1" && ! (cd "$folder" && patch -p1 --forward --batch) < "$1" > "$folder/patch.log" 2>&1; then
        echo "FAIL $1 does not apply:"
        head -8 "$folder/patch.log"
        exit 1
    fi
}

hashes_match() {
    (cd "$folder" && find rtl -type f | sort | xargs sha256sum) > "$folder/$2.sha256"
    diff <(grep -v '^#' "$1") "$folder/$2.sha256" > "$folder/$2.diff"
}

apply_patch "$release_patch"
if ! hashes_match "$root/tests/trace/release_1_0.sha256" release_1_0; then
    echo "FAIL the patched copy is not release 1.0's rtl/, so make release-patch must write the patch anew:"
    head -8 "$folder/release_1_0.diff"
    exit 1
fi

apply_patch "$allocation_patch"
if ! hashes_match "$root/tests/trace/release_1_0_allocation.sha256" release_1_0_allocation; then
    echo "FAIL the mended copy is not the one make release-patch hashed from release 1.0 and" \
        "patches/release_1_0_allocation.patch:"
    head -8 "$folder/release_1_0_allocation.diff"
    exit 1
fi
