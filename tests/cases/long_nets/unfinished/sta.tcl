set ::so::odb "final.odb"
set ::so::spef "SS.spef"
set ::so::libs [list]
