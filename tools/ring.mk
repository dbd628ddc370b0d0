# solver of DIMACS files for the ECO patch script, run as SOLVER FILE.cnf PROOF
# It exits 10 with a model and 20 with none, as solvers of the SAT competition do.
SAT_SOLVER = eqcheck sat
