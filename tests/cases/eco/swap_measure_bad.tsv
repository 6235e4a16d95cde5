# eco_swap measure at SS, func
base	u_a/D	-1.000	5.000
swap	hold1	BUFx2_ASAP7_75t_L	u_a/D	slow	4.000
