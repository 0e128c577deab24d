rtl/rim_pkg.sv
rtl/rim.sv
rtl/rim_cg.sv
rtl/rim_cmac.sv
rtl/rim_cordic.sv
rtl/rim_dechirp.sv
rtl/rim_eng.sv
rtl/rim_envdet.sv
rtl/rim_fft.sv
rtl/rim_fft_bfly.sv
rtl/rim_fft_peak.sv
rtl/rim_fft_twiddle.sv
rtl/rim_nco.sv
rtl/rim_newton.sv
rtl/rim_pipe.sv
rtl/rim_rawport.sv
rtl/rim_ring.sv
rtl/rim_rst_sync.sv
rtl/rim_seq.sv
rtl/rim_sram_bank.sv
rtl/rim_sram_raw.sv
rtl/rim_sync.sv
