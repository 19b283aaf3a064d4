#!/bin/bash
# Builds the transform bench on copies of the RTL with one bound of the kernel's clamp or of the
# tap floor moved by a step, from the patches in tests/faults, and checks that the case for that
# bound fails on it:
# plant.sh [positive|negative|floor_upper|floor_lower|floor_mask ...]
set -u
cd "$(dirname "$0")/../.."

build=build/xform/plant
plants=("$@")
if [ ${#plants[@]} -eq 0 ]; then
  plants=(positive negative floor_upper floor_lower floor_mask)
fi

failed=0
for name in "${plants[@]}"; do
  case $name in
    positive | negative | floor_upper | floor_lower | floor_mask)
      fault=xform_$name
      ;;
    *)
      echo "unknown plant $name"
      exit 1
      ;;
  esac

  rm -rf "${build:?}/$name"
  mkdir -p "$build/$name"
  cp -r rtl "$build/$name/rtl"
  patch -s -p1 -d "$build/$name" < "tests/faults/$fault.patch" || exit 1

  output=$(RTL_DIR="$build/$name/rtl" FAULT_BUILD="$build/$name" tests/faults/run.sh "$fault")
  status=$?
  if [ $status -eq 1 ] && [[ $output == "$fault caught: "* ]]; then
    echo "$name caught: ${output#"$fault caught: "}"
  else
    echo "$output"
    echo "$name NOT caught, see $build/$name"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
