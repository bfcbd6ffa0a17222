# Core reset left out of the handshake reset, so that a core reset during a transfer does not resend the configuration
# file: rtl/top/sed_apb_regs.sv
# run: +test=resets
s/assign handshake_rst_n = rst_n & core_rst_n;/assign handshake_rst_n = rst_n;/
