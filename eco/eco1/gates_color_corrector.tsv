gate	kind	connections	near
write_word	INV	A=_079705_ Y=eco1_write_word
frozen_n	NAND2	A=_058207_ B=_098577_ Y=eco1_frozen_n
id_read	NOR3	A=_079711_ B=_079650_ C=_033909_ Y=eco1_id_read
out_data0_n	INV	A=net5460 Y=eco1_out_data0_n
out_data0	NOR2	A=eco1_out_data0_n B=eco1_id_read Y=eco1_out_data0
out_data1_n	NOR2	A=_118453_ B=eco1_id_read Y=eco1_out_data1_n
out_data1	INV	A=eco1_out_data1_n Y=eco1_out_data1
rewire	_203276_	B=eco1_write_word
rewire	_201695_	B=eco1_frozen_n
rewire	_204370_	B1=eco1_frozen_n
rewire	u_ring.out_data[0]$_SDFF_PP0_	D=eco1_out_data0
rewire	u_ring.out_data[1]$_SDFF_PP0_	D=eco1_out_data1
