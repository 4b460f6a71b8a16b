MACRO dematch
  CLASS BLOCK ;
  SIZE 130.734 BY 97.2 ;
END dematch
