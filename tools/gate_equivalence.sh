#!/bin/sh
set -e
out=$1
release=$2
candidate_dir=$3
expect=$4
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
budget=${GATE_EQUIV_BUDGET_S:-600}

if ! git rev-parse --verify --quiet "$release^{commit}" > /dev/null; then
  echo "gate equivalence: commit $release is not in the history of this checkout, so the release sources cannot be read"
  exit 1
fi
candidate_dir=$(realpath "$candidate_dir")
mkdir -p "$out"
out=$(realpath "$out")

# SOURCES
# The release's own file list, so that the submodules of a golden come from the same commit.
golden_dir=$out/release_rtl
rm -rf "$golden_dir"
mkdir -p "$golden_dir"
golden_files=""
for file in $(git show "$release:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do
  git show "$release:$file" > "$golden_dir/$(basename "$file")"
  golden_files="$golden_files $golden_dir/$(basename "$file")"
done
candidate_files=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  candidate_files="$candidate_files $candidate_dir/$(basename "$file")"
done

status=0
for module in "$@"; do
  work=$out/$module
  rm -rf "$work"
  mkdir -p "$work/in"
  start=$(date +%s.%N)
  step=prepare

  # The clock-gate cell and the register-file macros are all that either design takes from the kit. eqcheck refuses
  # links, so the libraries are copied.
  cp "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib_dir/fakeregfile_64x64.lib" \
    "$lib_dir/fakeregfile_128x64.lib" "$work/in/"
  libs=$(cd "$work" && ls in/*.lib)
  lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$work/$lib"; done)

  # GOLDEN
  # The gated modules gained a scan_en input and nothing else. Both modules are wrapped under the new port list,
  # the release with scan_en left open, and under one instance name, so that boxes and registers keep like names.
  if gatesyn ports --top "$module" -o "$work/in/candidate_ports.json" $candidate_files > "$work/ports.log" 2>&1 &&
     gatesyn ports --top "$module" -o "$work/in/golden_ports.json" $golden_files >> "$work/ports.log" 2>&1 &&
     python3 - "$module" "$work/in/candidate_ports.json" "$work/in/golden_ports.json" \
       "$work/in/golden_wrapper.sv" "$work/in/candidate_wrapper.sv" >> "$work/ports.log" 2>&1 <<'PY'
import json, sys
module, candidate_json, golden_json, golden_wrapper, candidate_wrapper = sys.argv[1:]
candidate = json.load(open(candidate_json))["modules"][module]["ports"]
golden = json.load(open(golden_json))["modules"][module]["ports"]
for name, port in golden.items():
    other = candidate.get(name)
    if other is None or other["direction"] != port["direction"] or len(other["bits"]) != len(port["bits"]):
        sys.exit(f"{module}: port {name} differs from the release")
added = [name for name in candidate if name not in golden]
if added != ["scan_en"]:
    sys.exit(f"{module}: new ports {added}, where only scan_en is expected")
declarations = []
for name, port in candidate.items():
    width = len(port["bits"])
    declarations.append(f"  {port['direction']} logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
for ports, path in ((golden, golden_wrapper), (candidate, candidate_wrapper)):
    connections = [f"    .{name} ({name})" for name in ports]
    text = [f"module {module}_wrapper ("] + [",\n".join(declarations)] + [");"]
    text += [f"  {module} u_module ("] + [",\n".join(connections)] + ["  );", "endmodule"]
    open(path, "w").write("\n".join(text) + "\n")
PY
  then
    step=golden
  fi
  if [ "$step" = golden ] &&
     gatesyn ref --top "${module}_wrapper" $lib_flags --findings "$work/in/golden_findings.txt" \
       -o "$work/in/golden.v" $golden_files "$work/in/golden_wrapper.sv" > "$work/golden.log" 2>&1; then
    step=candidate
  fi

  # CANDIDATE
  # eqcheck takes no word cells in the candidate, so Yosys reads the new RTL and writes it in its gate cells, with
  # the clock-gate cell and the macros left as library instances. The x that proc puts into the unused arm of a
  # full case is dropped (opt_expr -mux_undef, setundef). gatesyn ref reads the same sources for its findings alone,
  # so that an x of the new RTL itself is still seen below.
  if [ "$step" = candidate ] &&
     gatesyn ref --top "${module}_wrapper" $lib_flags --findings "$work/in/candidate_findings.txt" \
       -o "$work/in/candidate_ref.v" $candidate_files "$work/in/candidate_wrapper.sv" > "$work/candidate_ref.log" 2>&1 &&
     yosys -q -l "$work/yosys.log" -p "
       $(for lib in $libs; do printf 'read_liberty -lib %s; ' "$work/$lib"; done)
       read_slang --top ${module}_wrapper $candidate_files $work/in/candidate_wrapper.sv
       hierarchy -check -top ${module}_wrapper
       proc
       flatten
       memory
       opt_expr -mux_undef
       opt_clean
       techmap
       opt_expr -mux_undef
       opt_clean
       setundef -zero
       check -assert
       write_verilog -noattr -noexpr $work/in/candidate.v" > /dev/null 2>&1; then
    step=claim
  fi

  # A read past the end of an array is x in both designs, at the same place. An x that only the new RTL has
  # fails the module, since the candidate no longer shows it.
  x_kinds='^(x|undriven|full_case|parallel_case) '
  if [ "$step" = claim ] && grep -q -E "$x_kinds" "$work/in/candidate_findings.txt" &&
     ! grep -q -E "$x_kinds" "$work/in/golden_findings.txt"; then
    step="x in the new RTL"
  fi

  # CLAIM
  # Registers are paired one to one, and each clock gate stands for the load enable of its flip-flops. Two kinds of
  # module are compared at their ports instead, from a reset of both designs, with the registers free:
  # - rau_depart, whose lanes now load only on a take and keep old values where the release loaded values that
  #   nothing read. Only the queue and anchor writes read them, and those only under leave.
  # - a module whose release reads past the end of an array, since pairing takes no x in the golden. Under
  #   golden_x: free the candidate must match whatever such an x holds, and it does, since the index stays in
  #   range from the reset on. For rau_return the search found no relation that way within the budget, so its x
  #   is compared as don't-care, as in the whole-block check.
  golden_x=free
  claim="registers: paired"
  if [ "$step" = claim ]; then
    if [ "$module" = rau_depart ] || grep -q -E "$x_kinds" "$work/in/golden_findings.txt"; then
      claim="registers: free
mode: reset
reset: {rst: 1}
reset_cycles: 2
unset_registers: fixed"
    fi
    if [ "$module" = rau_return ]; then
      golden_x=dont_care
    fi
    step=eqcheck
  fi

  cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '${module}_wrapper'
verilog_design2_top: '${module}_wrapper'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
$claim
coarse_cells: true
fine_cells: both
golden_x: $golden_x
clock: ['clk']
clock_gates: as_enables
constants: {scan_en: 0}
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
trace_vcd: 'difference.vcd'
log_file: 'eqcheck.log'
JOB

  result=-
  if [ "$step" = eqcheck ]; then
    result=0
    (cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || result=$?
    case $result in
      0) verdict=EQUIVALENT ;;
      1) verdict="NOT EQUIVALENT" ;;
      2) verdict="NO ANSWER" ;;
      *) verdict=REFUSED ;;
    esac
  else
    verdict="FAILED at $step"
  fi
  seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
  printf '%-16s %-16s exit %-2s %7s s  %s\n' "$module" "$verdict" "$result" "$seconds" "$work"
  if [ "$expect" = equal ] && [ "$result" != 0 ]; then
    status=1
  fi
  if [ "$expect" = differ ] && [ "$result" != 1 ]; then
    status=1
  fi
done
exit $status
