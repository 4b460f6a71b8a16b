MACRO extra
END extra
