* Capacitance of the decap cells at 1.2 V, typical models
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

Xdecap8 supply8 0 sg13g2_decap_8
Xdecap4 supply4 0 sg13g2_decap_4
Vdecap8 supply8 0 DC 1.2 AC 1
Vdecap4 supply4 0 DC 1.2 AC 1

.control
ac lin 1 1e6 1e6
let decap_8_fF = -imag(i(Vdecap8)) / (2 * pi * 1e6) * 1e15
let decap_4_fF = -imag(i(Vdecap4)) / (2 * pi * 1e6) * 1e15
print decap_8_fF decap_4_fF
.endc
.end
