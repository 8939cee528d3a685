/^except = \[$/{
n
d
}
