# Synthesis of the whole image; mk/flow.mk writes the file list

# read_slang keeps no high-impedance driver, so the MDIO pad goes through
# the Verilog frontend and read_slang takes it as an existing module
read_verilog -sv rtl/top/top_mdio_pad.sv

# The file list starts with the vendor cell declarations, because read_slang
# does not see the parameters of cells loaded by read_verilog -lib
read_slang --keep-hierarchy -f build/flow/rtl.f --top trkfit_top

# Repeated units are synthesized once. read_slang gives each instance its
# own module, and the engines and table ports take no parameters, so every
# instance is pointed at the first copy. memory_libmap spends time in
# proportion to the module's size for each memory it maps, and on the flat
# image it took 1,122 s of the 2,344 s.
rename fit_engine$trkfit_top.g_engine[0].u_engine fit_engine
chtype -set fit_engine t:fit_engine$*
rename table_port$trkfit_top.g_table[0].u_table table_port
chtype -set table_port t:table_port$*
setattr -mod -set keep_hierarchy 1 fit_engine table_port

synth_ecp5 -top trkfit_top

# Flatten before writing, so that logic behind unused engine outputs goes
# and nextpnr sees the same names and cell order as from a flat synthesis.
# The scope records left by the flattening inside synth_ecp5 carry no logic.
setattr -mod -unset keep_hierarchy fit_engine table_port
flatten -noscopeinfo
opt_clean
delete t:$scopeinfo

# Name order fixes nextpnr's choice of edge clock within a bank
sort
write_json build/flow/trkfit.json
tee -q -o build/flow/synth_stat.txt stat
