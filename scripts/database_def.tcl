# DEF of a layout database
# Environment: DATABASE and DATABASE_DEF

read_db $::env(DATABASE)
write_def $::env(DATABASE_DEF)
