# Every far-side input's setup budget 5 ps longer than the specification's 550 ps
s/^set_input_delay 550\.000000 \(.* -max \)/set_input_delay 555.000000 \1/
