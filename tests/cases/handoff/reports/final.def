VERSION 5.8 ;
DESIGN dematch ;
END DESIGN
