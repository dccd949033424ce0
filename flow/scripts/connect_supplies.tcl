# cells added by placement repair join the supply nets before the database is written
global_connect
