#!/bin/sh
generator=$(realpath "$1")
work=$2
failures=0

result() {
  if [ "$1" = pass ]; then
    echo "PASS build-id $2"
  else
    echo "FAIL build-id $2"
    failures=$((failures + 1))
  fi
}

# The page's digest, written again with shell tools
reference() {
  (cd "$1" && { find rtl -name '*.sv' -type f; printf '%s\n' constraints/top.lpf flow/synth.ys \
      flow/synth.sh flow/pnr.sh flow/seed.txt flow/floorplan.py; } | LC_ALL=C sort |
    while read -r path; do
      printf '%s\0%s\0' "$path" "$(wc -c < "$path" | tr -d ' ')"
      cat "$path"
    done | sha256sum | cut -c1-8 | tr a-f A-F)
}

package_value() {
  sed -n "s/.*BUILD_ID = 32'h\([0-9A-F]\{4\}\)_\([0-9A-F]\{4\}\);.*/\1\2/p" "$1"
}

# COPIES
rm -rf "$work"
mkdir -p "$work/a" "$work/b"
for copy in a b; do
  cp -r rtl constraints flow "$work/$copy/"
  mkdir -p "$work/$copy/doc"
  cp doc/pin_plan.rst "$work/$copy/doc/"
done

run() {
  (cd "$work/$1" && python3 "$generator" --out build/gen/build_id_pkg.sv)
}

# VALUE AND PACKAGE
first=$(run a) || { echo "FAIL build-id generator did not run"; exit 1; }
package="$work/a/build/gen/build_id_pkg.sv"
echo "build id $first"
[ -n "$first" ] && [ "$(package_value "$package")" = "$first" ] && result pass package_matches_output \
  || result fail package_matches_output
[ "$first" = "$(reference "$work/a")" ] && result pass digest_as_specified || result fail digest_as_specified
[ "$(run b)" = "$first" ] && result pass independent_of_location || result fail independent_of_location

# A DOCUMENT CHANGE
# The package must keep its value and must not be written again.
stamp=$(stat -c %Y.%i "$package")
sleep 1
printf '\nA note.\n' >> "$work/a/doc/pin_plan.rst"
after_doc=$(run a)
[ "$after_doc" = "$first" ] && [ "$(stat -c %Y.%i "$package")" = "$stamp" ] \
  && result pass document_change_ignored || result fail document_change_ignored

# ONE BYTE OF RTL
sed -i '1s/^\/\/ ./\/\/ ~/' "$work/a/rtl/shell/sync_bit.sv"
cmp -s rtl/shell/sync_bit.sv "$work/a/rtl/shell/sync_bit.sv" && { echo "FAIL build-id byte not changed"; exit 1; }
after_rtl=$(run a)
[ -n "$after_rtl" ] && [ "$after_rtl" != "$first" ] && [ "$(package_value "$package")" = "$after_rtl" ] \
  && result pass rtl_change_seen || result fail rtl_change_seen
[ "$after_rtl" = "$(reference "$work/a")" ] && result pass digest_after_change || result fail digest_after_change

# A MISSING FLOW FILE
rm "$work/b/flow/seed.txt"
run b > /dev/null 2>&1 && result fail missing_file_refused || result pass missing_file_refused

[ $failures = 0 ]
