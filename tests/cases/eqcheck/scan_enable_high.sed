# The first scan flop gets its scan enable tied high, so in functional mode it loads its scan input.
/^ SDFHx/,/;$/{
/\.SE(/{
x
/done/{
x
b
}
s/.*/done/
x
s/\.SE([^)]*)/.SE(1'b1)/
}
}
