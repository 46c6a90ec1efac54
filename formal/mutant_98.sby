[tasks]
proof no_handshake_rule response: unbounded
reach

[options]
unbounded: mode prove
reach: mode cover
reach: depth 40
multiclock on
proof: expect pass
no_handshake_rule: expect fail
response: expect pass
reach: expect pass
timeout 120

[engines]
unbounded: abc pdr
reach: smtbmc yices

[script]
! python3 make_mutant.py 98 lcs_cfg_regs.sv lcs_cfg_regs_mutant.sv
proof: read_slang --top mutant_98_miter lcs_pkg.sv lcs_sync.sv lcs_cfg_regs.sv lcs_cfg_regs_mutant.sv mutant_98.sv
no_handshake_rule: read_slang --top mutant_98_miter -D NO_HANDSHAKE_RULE lcs_pkg.sv lcs_sync.sv lcs_cfg_regs.sv lcs_cfg_regs_mutant.sv mutant_98.sv
response: read_slang --top mutant_98_miter -D NO_HANDSHAKE_RULE -D RESPONSE_ONLY lcs_pkg.sv lcs_sync.sv lcs_cfg_regs.sv lcs_cfg_regs_mutant.sv mutant_98.sv
reach: read_slang --top mutant_98_miter -D COVER lcs_pkg.sv lcs_sync.sv lcs_cfg_regs.sv lcs_cfg_regs_mutant.sv mutant_98.sv
prep -top mutant_98_miter

[files]
../rtl/lcs_pkg.sv
../rtl/lcs_sync.sv
../rtl/lcs_cfg_regs.sv
make_mutant.py
mutant_98.sv
