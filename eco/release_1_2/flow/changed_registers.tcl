yosys -import

# Release 1.1's RTL and the patched RTL are read side by side, and every register of the patched RTL
# whose next state can differ from release 1.1's, or that release 1.1 does not have, is listed. Only
# register outputs, ports and the pins of the tiles, SRAMs and clock gates keep their names, so each
# register is compared with the other registers as its inputs. The compare takes every register state
# as possible, so a register can be listed for a state that the design never reaches; its new logic is
# then the patched RTL's all the same.
set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach {design files} [list frozen $::env(FROZEN_FILES) patched $::env(PATCHED_FILES)] {
  yosys read_liberty -lib $platform/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    yosys read_liberty -lib $platform/$macro.lib
  }
  yosys read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --blackboxed-module dcf_tile \
    --top recorder_dcf {*}$files
  yosys hierarchy -top recorder_dcf
  yosys proc
  yosys memory
  yosys flatten
  yosys opt_clean
  yosys tee -q -o $::env(RESULTS_DIR)/eco_registers_$design.txt select -list {t:$*dff*} {%co1:+[Q]} {w:*} {%i}
  yosys write_json $::env(RESULTS_DIR)/eco_registers_$design.json
  yosys rename -hide {w:*} {t:$*dff*} {%co1:+[Q]} {%d} {x:*} {%d} \
    {t:dcf_tile} {t:fakeram*} {%u} {t:ICG*} {%u} {%x1} {w:*} {%i} {%d}
  yosys rename recorder_dcf $design
  yosys design -stash $design
}

# COMPARE
yosys design -copy-from frozen -as frozen frozen
yosys design -copy-from patched -as patched patched
yosys equiv_make frozen patched equiv
yosys hierarchy -top equiv
yosys equiv_simple -short
yosys equiv_status
yosys equiv_remove
yosys write_json $::env(RESULTS_DIR)/eco_registers_unproven.json
