# DEF of one database for its content digest (flow/digest.py)
read_db $::env(DIGEST_ODB)
write_def $::env(DIGEST_DEF)
