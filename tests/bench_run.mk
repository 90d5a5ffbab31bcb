# One run of the chip-level bench in the simulator, for the bench's tests
# outside sign-off's list of runs (tests/table_wait.mk, tests/baseline_stuck.mk)
#
# $(call bench_run_simulate,BUILD,DESIGN,TEST,PERIOD,PLUSARGS,PATCH,CPUS,TIMEOUT)
# runs test TEST of the bench for the design description DESIGN in
# BUILD/TARGET, at the design's first clock or at PERIOD ns where given, with
# PLUSARGS after the test's. The RTL is a copy, with tests/faults/PATCH.patch
# applied where PATCH is given. It leaves run, name (the RTL's), status (the
# simulator's exit status) and seconds set in the recipe's shell.

BENCH_RUN_FILES = tb/unfolder_tb_pkg.sv tb/spi_master.sv tb/adc_source.sv tb/link_monitor.sv tb/unfolder_tb.sv
BENCH_RUN_KIT_MODELS = sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The file list holds the design's defines, the kit's models of its macros,
# the RTL of the copy, the bench, and the run's plusargs with the clock's
# period last. Every file on it must exist, so a run that cannot start fails
# here.
define bench_run_simulate
test -n "$(PDK_ROOT)" || { echo "$@: cannot run: PDK_ROOT is not set: FAIL"; exit 1; }; \
test -n "$(7)" || { echo "$@: cannot run: no CPU list: FAIL"; exit 1; }; \
run=$(1)/$@; rm -rf $$run; mkdir -p $$run; \
cp -r rtl $$run/rtl; \
name="the RTL as it is"; \
if [ -n "$(6)" ]; then \
  patch=tests/faults/$(6).patch; \
  name="$$(sed -n '1s/^deliberate test bug: //p' $$patch)"; \
  test -n "$$name" || { echo "$@: $$patch has no title line: FAIL"; exit 1; }; \
  patch -s -p1 -d $$run < $$patch || { echo "$@: $$patch does not apply: FAIL"; exit 1; }; \
  changed=$$(diff -r rtl $$run/rtl | grep -c '^>'); \
  test "$$changed" -ge 1 || { echo "$@: $$patch changed nothing: FAIL"; exit 1; }; \
fi; \
python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); rtl, kit = sys.argv[2:4]; \
  defines = list(dict.fromkeys(design.get("defines", []) + design["bench"].get("defines", []) + ["FUNCTIONAL"])); \
  period = sys.argv[7] or "%g" % design["clocks"][0]["period_ns"]; \
  print("\n".join(["-D" + name for name in defines] \
    + [kit + "/" + model for model in sys.argv[4].split()] \
    + [kit + "/sg13g2_sram/verilog/" + macro + ".v" for macro in design["macros"]] \
    + [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"]] \
    + sys.argv[5].split() \
    + ["+test=" + sys.argv[6], "+seed=1"] + sys.argv[8].split() + ["+period_ns=" + period]))' \
  $(2) $$run/rtl $(PDK_ROOT)/ihp-sg13g2/libs.ref "$(BENCH_RUN_KIT_MODELS)" "$(BENCH_RUN_FILES)" \
  "$(3)" "$(4)" "$(5)" > $$run/bench.f \
  || { echo "$@: cannot run: no file list from $(2): FAIL"; exit 1; }; \
for file in $$(grep -v '^[-+]' $$run/bench.f); do \
  test -f $$file || { echo "$@: cannot run: $$file is missing: FAIL"; exit 1; }; \
done; \
grep -q "^$$run/rtl/" $$run/bench.f || { echo "$@: cannot run: no RTL of the copy on the file list: FAIL"; exit 1; }; \
start=$$(date +%s); \
taskset -c $(7) tools/simulate.sh $$run/bench.f unfolder_tb $$run/bench.log $(8); \
status=$$?; \
seconds=$$(( $$(date +%s) - start ))
endef
