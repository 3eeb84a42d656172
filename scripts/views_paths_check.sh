#!/usr/bin/env bash
# Usage: views_paths_check.sh VIEW_FOLDER
# A hand-off view names its sources from the project's root. This fails when
# any text view in VIEW_FOLDER (not the GDS, not the logs) holds the absolute
# path of the checkout or of the build folder, or when the folder holds no
# view to read.
set -euo pipefail
folder=${1:?usage: views_paths_check.sh VIEW_FOLDER}
[[ -d $folder ]] || { echo "views-paths: FAILED: no folder $folder" >&2; exit 1; }
root=$(pwd -P)
build=$(cd build 2>/dev/null && pwd -P || true)
mapfile -t views < <(find "$folder" -maxdepth 1 -type f \( -name '*.lef' -o -name '*.lib' -o -name '*.v' \
  -o -name '*.spef' -o -name '*.sdc' -o -name '*.txt' \) | sort)
(( ${#views[@]} > 0 )) || { echo "views-paths: FAILED: no text view in $folder" >&2; exit 1; }
patterns=("$root/")
[[ $(pwd) != "$root" ]] && patterns+=("$(pwd)/")
[[ -n $build ]] && patterns+=("$build/")
found=0
for view in "${views[@]}"; do
  for pattern in "${patterns[@]}"; do
    if grep -n -F -m 3 -- "$pattern" "$view" | sed "s|^|views-paths: $view:|"; then
      found=1
    fi
  done
done
if (( found )); then
  echo "views-paths: FAILED: absolute paths in the views of $folder" >&2
  exit 1
fi
echo "views-paths: ${#views[@]} text views in $folder name no absolute path of $(pwd) or its build folder"
