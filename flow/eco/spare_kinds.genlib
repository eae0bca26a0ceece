# ----------------------------------------------------------------------------
# spare_kinds.genlib : spare gate kinds for the patch mapping
# ----------------------------------------------------------------------------
# Areas count spare cells, so the mapper spends as few as it can. A buffer
# costs more than an inverter because a direct connection serves instead.
GATE ZERO                 0  Y=CONST0;
GATE ONE                  0  Y=CONST1;
GATE INVx1_ASAP7_75t_R    1  Y=!A;                PIN * INV    1 999 1 0 1 0
GATE BUFx2_ASAP7_75t_R    3  Y=A;                 PIN * NONINV 1 999 1 0 1 0
GATE NAND2x1_ASAP7_75t_R  2  Y=!(A*B);            PIN * INV    1 999 1 0 1 0
GATE NOR2x1_ASAP7_75t_R   2  Y=!(A+B);            PIN * INV    1 999 1 0 1 0
GATE AO21x1_ASAP7_75t_R   2  Y=A1*A2+B;           PIN * NONINV 1 999 1 0 1 0
GATE OA21x2_ASAP7_75t_R   2  Y=(A1+A2)*B;         PIN * NONINV 1 999 1 0 1 0
GATE AO22x1_ASAP7_75t_R   2  Y=A1*A2+B1*B2;       PIN * NONINV 1 999 1 0 1 0
GATE OA22x2_ASAP7_75t_R   2  Y=(A1+A2)*(B1+B2);   PIN * NONINV 1 999 1 0 1 0
GATE XOR2x1_ASAP7_75t_R   2  Y=A*!B+!A*B;         PIN * UNKNOWN 1 999 1 0 1 0
