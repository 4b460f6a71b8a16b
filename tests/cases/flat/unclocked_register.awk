# Marks the first bypass register of a sign-off timing session as unclocked
BEGIN { FS = OFS = "\t" }
/^register\t[^\t]*bypass_reg/ && !done { $5 = 0; done = 1 }
{ print }
