# The slice one placement row taller than its outline
s/SIZE 884.64 BY 1598.94/SIZE 884.64 BY 1602.72/
