#!/bin/bash
# Platform folder of the updated kit
# Lays out a folder with the installed kit's structure in which the cell
# Liberty, the cell abstracts and the wire parasitics are those of the
# updated kit, and every other file is the installed kit's. Layout scripts
# that read their kit through PLATFORM_DIR then work on the updated kit
# unchanged.
# Usage: kit2/platform.sh INSTALLED_PLATFORM KIT_UPDATE_DIR OUT
set -euo pipefail
installed=$(cd "$1" && pwd -P)
update=$(cd "$2" && pwd -P)
out=$3

rm -rf "$out"
mkdir -p "$out/lef" "$out/lib/NLDM"

# Everything but the abstracts, the Liberty and the parasitics stays as installed
for entry in "$installed"/*; do
  name=$(basename "$entry")
  case $name in
    lef|lib|setRC.tcl|rcx_patterns.rules) ;;
    *) ln -s "$entry" "$out/$name" ;;
  esac
done
for entry in "$installed"/lib/*; do
  [ "$(basename "$entry")" = NLDM ] || ln -s "$entry" "$out/lib/"
done

# Abstracts: the technology and the macros as installed, the cells updated
for lef in "$installed"/lef/*; do
  name=$(basename "$lef")
  if [ -e "$update/lef/$name" ]; then
    ln -s "$update/lef/$name" "$out/lef/$name"
  else
    ln -s "$lef" "$out/lef/$name"
  fi
done

# Liberty: every standard-cell group of the update, the rest as installed
for lib in "$installed"/lib/NLDM/*; do
  name=$(basename "$lib")
  if [ -e "$update/lib/$name" ]; then
    ln -s "$update/lib/$name" "$out/lib/NLDM/$name"
  else
    case $name in
      asap7sc7p5t_*) ;;
      *) ln -s "$lib" "$out/lib/NLDM/$name" ;;
    esac
  fi
done

# Wire parasitics scaled by the update
ln -s "$update/setRC.tcl" "$out/setRC.tcl"
ln -s "$update/rcx_patterns.rules" "$out/rcx_patterns.rules"

# Every standard-cell Liberty of the updated kit must be there
count=$(find "$update/lib" -name 'asap7sc7p5t_*' | wc -l)
linked=$(find "$out/lib/NLDM" -name 'asap7sc7p5t_*' | wc -l)
if [ "$count" -ne "$linked" ]; then
  echo "kit2 platform: linked $linked of the update's $count Liberty files" >&2
  exit 1
fi
echo "kit2 platform: $out, $linked Liberty files and $(ls "$update/lef" | wc -l) cell abstracts of the updated kit"
