#!/bin/bash
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
work=$2
mkdir -p $work && cd $work
export TMPDIR=/tmp

# MUTANTS
# 15: ev_abort of the flit check loses its reset. 26: session_q[48] of the dedup loses its reset.
# A: the CRC error event set for every flit taken, an observable change for the sanity checks.
mkdir -p m15 m26 mA
python3 - $rtl <<'EOS'
import sys
rtl = sys.argv[1]
text = open(f"{rtl}/lnk_flit_check.sv").read()
edits = [("      ev_abort     <= 1'b0;\n", ""), ("      ev_abort     <= abort_next;\n", ""),
         ("  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      frame ",
          "  always_ff @(posedge clk) begin\n    ev_abort <= abort_next;\n    if (!rst_n) begin\n      frame ")]
for old, new in edits:
    assert text.count(old) == 1, old
    text = text.replace(old, new)
open("m15/lnk_flit_check.sv", "w").write(text)
open("m15/lnk_flit_check_mutant.sv", "w").write(text.replace("module lnk_flit_check ", "module lnk_flit_check_mutant "))
text = open(f"{rtl}/lnk_dedup.sv").read()
assert text.count("        session_q[s] <= '0;\n") == 1
open("m26/lnk_dedup.sv", "w").write(text.replace("        session_q[s] <= '0;\n", "        if (s != 48) session_q[s] <= '0;\n"))
text = open(f"{rtl}/lnk_flit_check.sv").read()
assert text.count("    crc_error_next = take && !s2_good;\n") == 1
open("mA/lnk_flit_check.sv", "w").write(text.replace("    crc_error_next = take && !s2_good;\n", "    crc_error_next = take;\n"))
EOS

# LEMMA 15A: the flit check alone
# ev_abort of mutant 15 may differ only from the second cycle of a reset on, every other output never.
for edges in 2 1; do
  sed "s/assign rst_n = rst_req & recent & started\[1\];/assign rst_n = rst_req \& $([ $edges = 2 ] && echo 'recent \& ')started[1];/" \
    $here/lemma15a_top.sv > lemma15a_$edges.sv
  cat > lemma15a_$edges.ys <<EOS
read_slang --top lemma15a_top --single-unit --compat vcs --ignore-timing --ignore-assertions $rtl/lnk_pkg.sv $rtl/lnk_flit_check.sv m15/lnk_flit_check_mutant.sv lemma15a_$edges.sv
hierarchy -top lemma15a_top
proc
flatten
opt
setundef -zero -undriven
setundef -zero -init
techmap
opt -fast
dffunmap
abc -g AND
opt_clean -purge
write_aiger -zinit -symbols lemma15a_$edges.aig
EOS
  yosys -q -l lemma15a_$edges.yosys.log -s lemma15a_$edges.ys
done
yosys-abc -c "read_aiger lemma15a_2.aig; strash; print_stats; pdr -a" > lemma15a_2.abc.log 2>&1
yosys-abc -c "read_aiger lemma15a_1.aig; strash; bmc3 -F 40" > lemma15a_1.abc.log 2>&1

# THE RECEIVE CORE
# The deskew output is cut to free inputs, since nothing downstream feeds back into it.
observe="$(grep -o '\$obs_[a-z_0-9]*' $here/aux26.txt | sed 's/\$obs_//' | sort -u | sed -E 's/^u_(dedup|ack_coalesce)_/u_\1./' | tr '\n' ' ')"
read_core() {
  local name=$1 replace=$2
  local files=""
  for f in lnk_pkg lnk_sync lnk_icg lnk_sram_64x256 lnk_sram_256x64 lnk_lane_sync lnk_deskew lnk_flit_check lnk_dedup lnk_rx_buffer lnk_ack_coalesce lnk_rx_core; do
    if [ -n "$replace" ] && [ "$(basename $replace)" = "$f.sv" ]; then files="$files $replace"; else files="$files $rtl/$f.sv"; fi
  done
  cat > $name.ys <<EOS
read_verilog -sv -lib $here/stubs.v
read_slang --top lnk_rx_core -G DESTS=64 --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000 $files
hierarchy -top lnk_rx_core
proc
flatten
expose -input w:flit_valid w:flit w:flit_alt_valid w:flit_alt w:link_up
opt_expr -mux_undef -mux_bool
opt_clean
write_json $name.raw.json
EOS
  yosys -q -l $name.yosys.log -s $name.ys
}
read_core gold
read_core m26 m26/lnk_dedup.sv
read_core mA mA/lnk_flit_check.sv
OBSERVE="$observe" python3 $here/cut.py gold.raw.json gold.json
OBSERVE="$observe" python3 $here/cut.py m26.raw.json m26.json
OBSERVE="$observe" python3 $here/cut.py mA.raw.json mA.json
python3 $here/cut.py gold.raw.json b15.json ev_abort

miter() {
  local gold=$1 gate=$2 out=$3
  shift 3
  python3 $here/harness.py $gold.json 2 $out.top.v "$@"
  cat > $out.ys <<EOS
read_json $gold.json
rename lnk_rx_core gold
read_json $gate.json
rename lnk_rx_core gate
read_verilog -sv $out.top.v
proc
hierarchy -top proof_top
flatten
memory -nomap
memory_map
async2sync
opt
setundef -zero -undriven
setundef -zero -init
techmap
opt -fast
dffunmap
abc -g AND
opt_clean -purge
write_aiger -zinit -symbols -map $out.aig.map $out.aig
EOS
  yosys -q -l $out.yosys.log -s $out.ys
}

# LEMMA 15B: gold with ev_abort free from the second cycle of every reset on
miter b15 b15 q15 ev_abort
yosys-abc -c "read_aiger q15.aig; strash; print_stats; &get; &scorr -C 20000; &put; write_aiger q15_done.aig; dprove" > q15.abc.log 2>&1
python3 $here/check_aig.py q15_done.aig >> q15.abc.log
sed 's/(rst_n | rst_prev) ? gate_ev_abort_drv : ev_abort_free/ev_abort_free/' q15.top.v > q15_always.top.v
sed 's/q15\.top\.v/q15_always.top.v/; s/q15\.aig/q15_always.aig/g' q15.ys > q15_always.ys
yosys -q -l q15_always.yosys.log -s q15_always.ys
yosys-abc -c "read_aiger q15_always.aig; strash; &get; &scorr -C 20000; &put; write_aiger q15_always_done.aig" > q15_always.abc.log 2>&1
python3 $here/check_aig.py q15_always_done.aig >> q15_always.abc.log

# MUTANT 26: invariants on each design, then the equivalence under them
export AUX=$here/aux26.txt
invariants=$(grep -c '^zero:' $AUX)
miter gold gold r_gold
miter m26 m26 r_m26
for design in r_gold r_m26; do
  yosys-abc -c "read_aiger $design.aig; strash; &get; &scorr -C 20000; &put; pdr -a" > $design.abc.log 2>&1
done
miter gold m26 r26
yosys-abc -c "read_aiger r26.aig; strash; print_stats; scorr -c -N $invariants -C 20000 -v; write_aiger r26_done.aig" > r26.abc.log 2>&1
python3 $here/check_aig.py r26_done.aig >> r26.abc.log
miter gold mA rA
yosys-abc -c "read_aiger rA.aig; strash; scorr -c -N $invariants -C 20000; write_aiger rA_done.aig" > rA.abc.log 2>&1
python3 $here/check_aig.py rA_done.aig >> rA.abc.log

# VERDICT
# Each proof must close, and each planted difference must stay open.
status=0
judge() {
  if grep -q "$2" $1; then echo "PASS  $3"; else echo "FAIL  $3 (see $work/$1)"; status=1; fi
}
judge lemma15a_2.abc.log "Disproved = 0. Undecided = 0" "lemma 15A: ev_abort differs only from the second cycle of a reset"
judge lemma15a_1.abc.log "was asserted in frame" "lemma 15A with resets of one edge: a difference is found"
judge q15.abc.log "not constant 0: none" "mutant 15: all 50 outputs of the receive core equal"
judge q15_always.abc.log "not constant 0: \[" "ev_abort free in every cycle: outputs stay open"
judge r_gold.abc.log "Disproved = 0. Undecided = 0" "invariants of mutant 26 on the design"
judge r_m26.abc.log "Disproved = 0. Undecided = 0" "invariants of mutant 26 on the mutant"
judge r26.abc.log "not constant 0: none" "mutant 26: all outputs and conditional equalities equal"
judge rA.abc.log "not constant 0: \[13\]" "CRC error event on every flit: rx_evt stays open"
exit $status
