c950dba4616d3ce9019bd5127699b49a  haiphong_mpt.def
85a4a848cf1369a7d80b3b1ccfcd9dcb  haiphong_mpt.v
