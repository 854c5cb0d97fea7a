#!/bin/sh
# Plant known faults in copies of the MAC and show that the unit testbench fails on each
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/mac/mutants
only=${1:-}
caught=0
missed=0

plant() {
  name=$1 file=$2 before=$3 after=$4 options=${5:-}
  [ -n "$only" ] && [ "$name" != "$only" ] && return
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$root/tb" "$dir/"
  if ! grep -qF "$before" "$dir/$file"; then
    echo "mac mutants: $name cannot be planted, line not found"
    missed=$((missed + 1))
    return
  fi
  python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, 'w').write(s.replace(a, b, 1))" \
    "$dir/$file" "$before" "$after"
  cd "$dir"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module mac_tb -Itb/unit -Mdir obj -o mac_tb \
    tb/ecp5_cells.sv $(cat tb/unit/mac/sources.txt) tb/unit/mac/mac_tb.sv > build.log 2>&1
  if [ ! -x obj/mac_tb ]; then
    echo "mac mutants: $name does not build, see $dir/build.log"
    missed=$((missed + 1))
    cd "$root"
    return
  fi
  timeout 600 ./obj/mac_tb +rx_ppm=100 +tx_ppm=-100 $options > run.log 2>&1
  if grep -q '^mac_tb: PASS' run.log; then
    echo "mac mutants: $name MISSED"
    missed=$((missed + 1))
  else
    echo "mac mutants: $name caught, $(grep -c 'FAIL' run.log) failing checks"
    caught=$((caught + 1))
  fi
  cd "$root"
}

plant no_rewind rtl/mac/mac_rx.sv "else write_ptr <= commit_ptr;" ";"
plant good_fcs_on_abort rtl/mac/mac_tx.sv "invert  <= 1'b1;" "invert  <= 1'b0;"
plant short_padding rtl/mac/mac_tx.sv "localparam int MIN_DATA = 60;" "localparam int MIN_DATA = 59;"
plant gray_wrap rtl/mac/mac_tx_writer.sv "binary_to_gray(12'((AW + 1)'(publish_ptr + 1'b1)))" \
  "binary_to_gray(12'(publish_ptr + 1'b1))"

plant pair_across_periods rtl/mac/rgmii_rx.sv "assign er_order1   = second_previous[4] ^ first[4];" \
  "assign er_order1   = first[4] ^ second[4];" "+ddr_other_order=mac_tb.dut +other_order"
plant no_underrun_cut rtl/mac/mac_tx.sv "assign cut          = word_done && !next_data;" \
  "assign cut          = word_done && next_error;"
plant reset_drop_lost rtl/mac/mac_port.sv "if (tx_frame_taken) frames_taken <= frames_taken + 1'b1;" ";"
plant frame_count_wrap rtl/mac/mac_port.sv "binary_to_gray(12'(FRAME_BITS'(frames_done + 1'b1)))" \
  "binary_to_gray(12'(frames_done + 1'b1))"
plant no_start_hold rtl/mac/mac_tx_writer.sv "parameter int START_WORDS = 4," "parameter int START_WORDS = 1,"
plant stop_from_reset_sync rtl/mac/mac_port.sv "sync2 tx_stop_sync (.clk(tx_clk), .in(tx_reset_request), .out(tx_stop));" \
  "reset_sync tx_stop_sync (.clk(tx_clk), .async_rst(tx_reset_request), .rst(tx_stop));"
plant no_order_change_byte rtl/mac/mac_tx.sv "if (order_request == order) state <= PREAMBLE;" "state <= PREAMBLE;"

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
