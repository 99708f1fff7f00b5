# a stale sources file: the first VSS pad is missing
/^sources\.VSS = \[$/{n;d}
