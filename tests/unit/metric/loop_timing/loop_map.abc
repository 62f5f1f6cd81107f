&get -n
&st
&nf -p
&put
buffer -c
topo
upsize -c
