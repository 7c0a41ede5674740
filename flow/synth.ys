# ============================================================================
# synth.ys : whole-design synthesis for the LFE5U-85F
# ============================================================================

read_slang -f rtl/files.f --top tw_top
synth_ecp5 -top tw_top -json build/synth/tw_top.json
tee -o build/synth/utilization.txt stat
