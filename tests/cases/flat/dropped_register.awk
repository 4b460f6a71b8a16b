# Drops the first bypass register from a sign-off timing session's register rows
/^register\t[^\t]*bypass_reg/ && !done { done = 1; next }
{ print }
