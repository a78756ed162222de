# gold.f, gate.f and tie.ys are written by equivalence.sh into the run folder

read_slang --empty-blackboxes --top vdp -f gold.f
hierarchy -top vdp
proc
flatten
memory
opt_clean
tee -q -o gold_registers.txt select -list t:$*dff* t:$*dlatch* %x:+[Q] w:* %i
tee -q -o gold_ports.txt select -list x:*
rename vdp gold
design -stash gold

read_slang --empty-blackboxes --top vdp -f gate.f
hierarchy -top vdp
proc
flatten
memory
opt_clean
tee -q -o gate_registers.txt select -list t:$*dff* t:$*dlatch* %x:+[Q] w:* %i
tee -q -o gate_ports.txt select -list x:*
tee -q -o clock_u_cavlc.syntax_error_q.txt select -list w:u_cavlc.syntax_error_q %ci1 t:$dff %i %x:+[CLK] w:* %i
tee -q -o clock_u_cavlc.u_fifo.discard_q.txt select -list w:u_cavlc.u_fifo.discard_q %ci1 t:$dff %i %x:+[CLK] w:* %i
tee -q -o clock_u_ref_fill.discard_q.txt select -list w:u_ref_fill.discard_q %ci1 t:$dff %i %x:+[CLK] w:* %i
script tie.ys
rename vdp gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o equiv_status.txt equiv_status
