# packed word from four scalar stores
li t0, 0x03020100
sw t0, 0(zero)
li t0, 0x07060504
sw t0, 4(zero)
li t0, 0x0b0a0908
sw t0, 8(zero)
li t0, 0x0f0e0d0c
sw t0, 12(zero)

# permute and pixel output
pld p1, 0(zero)
pmov p2, p1
ptrn p3, p1, p2, 0
paln p4, p1, p2, 5
pxout p1
pxout p3
pxout p4

# ring word from the fill port, and the bitstream
rld p5, 0
pxout p5
cu a1, 8
vget a0, CYCLE
vset MBOX0, a0
vset MBOX3, a1
ecall
