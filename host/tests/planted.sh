#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
work=build/host/planted
ftdi_flags=$(pkg-config --cflags libftdi1 2>/dev/null || echo -I/usr/include/libftdi1)
ftdi_libs=$(pkg-config --libs libftdi1 2>/dev/null || echo -lftdi1 -lusb-1.0)
caught=0
missed=0

plant() {
  local name=$1 file=$2 old=$3 new=$4
  rm -rf "$work/$name" && mkdir -p "$work/$name" && cp -r host "$work/$name/"
  if ! python3 - "$work/$name/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if old not in text:
    sys.exit(f"{path}: text to replace not found")
open(path, "w").write(text.replace(old, new, 1))
PY
  then
    echo "FAIL host-planted $name: cannot plant"; missed=$((missed + 1)); return
  fi

  local objects=()
  for source in "$work/$name"/host/*.cpp; do
    [ "$(basename "$source")" = main.cpp ] && continue
    local object="$work/$name/$(basename "$source" .cpp).o"
    g++ -std=c++17 -O1 -I"$work/$name/host" -Imodel/include $ftdi_flags -c "$source" -o "$object" || {
      echo "FAIL host-planted $name: does not build"; missed=$((missed + 1)); return; }
    objects+=("$object")
  done
  g++ -std=c++17 -O1 -I"$work/$name/host" -Imodel/include "$work/$name/host/tests/unit_tests.cpp" "${objects[@]}" \
      build/model/libmapmodel.a $ftdi_libs -o "$work/$name/unit_tests" || {
    echo "FAIL host-planted $name: does not build"; missed=$((missed + 1)); return; }

  if "$work/$name/unit_tests" tests/cases/host > "$work/$name/log" 2>&1; then
    echo "FAIL host-planted $name: host-unit passes"; missed=$((missed + 1))
  else
    echo "caught $name: $(grep -m1 '  FAIL' "$work/$name/log" | sed 's/^  FAIL //')"; caught=$((caught + 1))
  fi
}

plant crc_polynomial host/protocol.cpp "^ 0x07)" "^ 0x09)"
plant codec_no_check host/protocol.cpp "if (crc != buffer_[5 + length]) {" "if (false) {"
plant record_port_field host/registers.h "constexpr unsigned PORT_LSB = 69;" "constexpr unsigned PORT_LSB = 70;"
plant pcap_nanoseconds host/frames.cpp "(magic == PCAP_MICRO ? 1000 : 1)" "1000"
plant flow_port_byte_order host/mapfile.cpp "key.bytes[8] = uint8_t(source_port >> 8);" "key.bytes[8] = uint8_t(source_port);"
plant no_bucket_full host/mapfile.cpp "if (result.status == BUCKET_FULL)" "if (false)"
plant parser_ihl host/frames.cpp "header_words < 5" "header_words < 4"
plant chain_off_by_one host/check.cpp "uint64_t expected = before.value + before.operand;" \
      "uint64_t expected = before.value + before.operand + (before.operand == 64);"
plant wrapped_start_ignored host/check.cpp "if (options_.wrapped) {" "if (false) {"
plant readout_not_set_up_again host/device.cpp $'        resync();\n        restart = true;' "        resync();"
plant sha256_round host/build_id.cpp "0x428a2f98" "0x428a2f99"

# A register page with a moved offset must fail the document check
rm -rf "$work/doc" && mkdir -p "$work/doc" && cp doc/iface/*.rst "$work/doc/"
sed -i 's/^   \* - 0x34$/   * - 0x38/' "$work/doc/status_registers.rst"
if python3 host/check_registers.py --doc "$work/doc" build/host/registers.txt > "$work/doc/log"; then
  echo "FAIL host-planted moved_offset: host-registers passes"; missed=$((missed + 1))
else
  echo "caught moved_offset: $(head -1 "$work/doc/log" | sed 's/^ *//')"; caught=$((caught + 1))
fi

echo "$caught caught, $missed missed"
if [ "$missed" = 0 ]; then echo "PASS host-planted"; else echo "FAIL host-planted"; exit 1; fi
