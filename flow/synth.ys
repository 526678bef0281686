# Synthesis of the whole image; mk/flow.mk writes the file list

# read_slang keeps no high-impedance driver, so the MDIO pad goes through
# the Verilog frontend and read_slang takes it as an existing module
read_verilog -sv rtl/top/top_mdio_pad.sv

# The file list starts with the vendor cell declarations, because read_slang
# does not see the parameters of cells loaded by read_verilog -lib
read_slang -f build/flow/rtl.f --top trkfit_top

synth_ecp5 -top trkfit_top

# Name order fixes nextpnr's choice of edge clock within a bank
sort
write_json build/flow/trkfit.json
tee -q -o build/flow/synth_stat.txt stat
