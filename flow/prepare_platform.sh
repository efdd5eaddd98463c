#!/bin/sh
set -eu

source_dir=${PLATFORM_SOURCE:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
target_dir=${1:?usage: prepare_platform.sh TARGET_DIR}
withdrawn=fakeram_256x128

if [ ! -f "$source_dir/config.mk" ]; then
    echo "prepare_platform: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

# COPY WITHOUT THE WITHDRAWN MACRO
# The copy is made afresh in a scratch folder and moved into place, so that a
# view of the withdrawn shape can never survive from an older copy.
scratch="$target_dir.new"
rm -rf "$scratch"
mkdir -p "$scratch"
rsync -a --exclude "$withdrawn.*" "$source_dir/" "$scratch/"
chmod -R u+w "$scratch"

# CHECK THE COPY
left=$(find "$scratch" -name "*$withdrawn*" | head -n 1)
if [ -n "$left" ]; then
    echo "prepare_platform: $left is still in the copy" >&2
    exit 1
fi
if grep -rlsZ "$withdrawn" "$scratch/lef" "$scratch/lib" "$scratch/gds" "$scratch/verilog" | grep -qz .; then
    echo "prepare_platform: a view in the copy still names $withdrawn" >&2
    exit 1
fi
for view in lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib \
            lef/fakeram7_256x32.lef lib/NLDM/fakeram7_256x32.lib \
            lef/fakeregfile_64x64.lef lib/NLDM/fakeregfile_64x64.lib; do
    if [ ! -s "$scratch/$view" ]; then
        echo "prepare_platform: $view is missing from the copy" >&2
        exit 1
    fi
done

rm -rf "$target_dir"
mv "$scratch" "$target_dir"
echo "prepare_platform: $target_dir without $withdrawn"
