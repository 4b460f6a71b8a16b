# Functional mode, with a constraint file that sets a name the flat script uses

source constraints/palatka/func.sdc
set corner ff
