read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh
read_slang -DFPGA_MACROS --top top -f build/synth/files.f
hierarchy -top top
synth_ecp5 -nowidelut -top top -json build/synth/top.json
tee -q -o build/synth/stat.json stat -json
